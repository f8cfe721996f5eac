// Bench jobs, stored lines and port outcome

package rmw_tb_pkg;
  import rmw_format_pkg::*;

  localparam int LATENCY = 16;
  localparam int RR_MAX_AGE = 16;
  localparam int FWD_HOLD = 24;
  localparam int RETIRE_CYCLES = 8;
  localparam int WINDOW = 32;

  // One job as the tag pipeline sends it and the data array expects it
  class rmw_job;
    int id;
    bit [5:0] seq;
    bit [12:0] tile;
    line_t data;
    enables_t enables;
    int skew;
    int gap;
    longint not_before;
    bit [3:0] poison[$];
    int resend_delay;

    // outcome given by a vector
    bit given;
    line_t given_line;
    bit [3:0] given_state;
    line_t given_return;

    // outcome, fixed when the job starts
    rmw_job previous;
    bit forwarded;
    bit [3:0] used;
    int limit_at;
    int faults;
    bit limit;
    int dependent;
    bit poison_out;
    line_t line;
    bit [3:0] state;

    // progress
    longint wr_start;
    longint rr_start;
    longint fault_cycle;
    longint resolved_at;
    int returns;
    int rereads;
    int starts;
    int sends;
    bit sent_done;
    longint last_beat;
    bit lost;
    bit dropped;
    bit spilled;

    // cut by rmw_ready falling or sent on one channel alone, so its line and state are open
    bit cut;
    longint cut_at;
    bit lone_write;
    bit lone_return;

    // carries a number ahead of the expected one, so it leaves with any line and state
    bit ahead;

    // started while a lone start waited, so its pass may start late and miss the issue slot
    bit after_lone;

    // outcome with the new CLEAR_COLOR, while a write of it crosses to the core
    bit alternative;
    line_t alternative_line;
    bit [3:0] alternative_state;
    line_t alternative_pixels;
    bit alternative_taken;

    function new(int id);
      this.id = id;
      seq = 0;
      tile = 0;
      data = '0;
      enables = '0;
      skew = 0;
      gap = 0;
      not_before = 0;
      resend_delay = 0;
      given = 0;
      given_line = '0;
      given_state = 0;
      given_return = '0;
      previous = null;
      forwarded = 0;
      used = 0;
      limit_at = 0;
      faults = 0;
      limit = 0;
      dependent = 0;
      poison_out = 0;
      line = '0;
      state = 0;
      wr_start = -1;
      rr_start = -1;
      fault_cycle = -1;
      resolved_at = -1;
      returns = 0;
      rereads = 0;
      starts = 0;
      sends = 0;
      sent_done = 0;
      last_beat = -1;
      lost = 0;
      dropped = 0;
      spilled = 0;
      cut = 0;
      cut_at = -1;
      lone_write = 0;
      lone_return = 0;
      ahead = 0;
      after_lone = 0;
      alternative = 0;
      alternative_line = '0;
      alternative_state = 0;
      alternative_pixels = '0;
      alternative_taken = 0;
    endfunction

    function longint c0();
      return (wr_start > rr_start) ? wr_start : rr_start;
    endfunction

    function longint earlier_start();
      return (wr_start < rr_start) ? wr_start : rr_start;
    endfunction

    function longint slot();
      return c0() + LATENCY;
    endfunction

    function int beats();
      return write_beats(state);
    endfunction

    // a cut job has an issue slot only if beat 0 of both channels was taken
    function bit has_slot();
      return !cut || (wr_start >= 0 && rr_start >= 0 && wr_start < cut_at && rr_start < cut_at);
    endfunction

    function bit started();
      return wr_start >= 0;
    endfunction

    // waiting for its clean return
    function bit fault_pending();
      return faults > 0 && starts == 0;
    endfunction
  endclass

  // registers at haddr[11:2] 0 to 11, except 7
  function automatic bit listed_offset(bit [11:0] address);
    return address[11:2] <= 10'd11 && address[11:2] != 10'd7;
  endfunction

  // one AHB-Lite transfer of a sequence and the response it must get
  typedef enum int {
    RESPONSE_OKAY,
    RESPONSE_WAIT,
    RESPONSE_REFUSED,
    RESPONSE_DECODE,
    RESPONSE_ANY
  } response_t;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [1:0] kind;
    bit select;
    bit cancel;
    int hold;
    response_t response;
  } bus_request;

  typedef struct {
    bit error;
    bit cancelled;
    int waits;
    int error_cycles;
    bit [31:0] rdata;
    bit [31:0] error_data;
  } bus_reply;

  // handle tests kept out of compound conditions, which the simulator folds wrongly
  function automatic bit none(rmw_job job);
    return job == null;
  endfunction

  function automatic bit same(rmw_job first, rmw_job second);
    return first == second;
  endfunction

  // Stored lines as the L2 holds them, with writes seen only after RR_MAX_AGE
  class rmw_memory;
    line_t lines[int];
    bit [3:0] states[int];
    rmw_job pending[$];
    longint pending_visible[$];

    function void clear();
      lines.delete();
      states.delete();
      pending.delete();
      pending_visible.delete();
    endfunction

    function void write(rmw_job job, longint last_cycle);
      pending.push_back(job);
      pending_visible.push_back(last_cycle + RR_MAX_AGE + 1);
    endfunction

    // drop writes that the data array discarded
    function void discard(rmw_job job);
      for (int i = pending.size() - 1; i >= 0; i--)
        if (same(pending[i], job)) begin
          pending.delete(i);
          pending_visible.delete(i);
        end
    endfunction

    function void settle(longint cycle);
      while (pending.size() > 0 && pending_visible[0] <= cycle) begin
        lines[pending[0].tile] = written_line(pending[0].line, pending[0].state);
        states[pending[0].tile] = pending[0].state;
        void'(pending.pop_front());
        void'(pending_visible.pop_front());
      end
    endfunction

    function line_t line_at(bit [12:0] tile, longint cycle);
      settle(cycle);
      return lines.exists(tile) ? lines[tile] : '0;
    endfunction

    function bit [3:0] state_at(bit [12:0] tile, longint cycle);
      settle(cycle);
      return states.exists(tile) ? states[tile] : 4'd0;
    endfunction
  endclass

  // Scoreboard state shared by the bench modules
  class rmw_env;
    longint cycle;
    int errors;
    int checks;

    // configuration as the core uses it
    bit [31:0] clear_color;
    int retry_limit;

    // CLEAR_COLOR written and not yet known to have reached the core
    bit color_changing;
    bit [31:0] next_clear_color;

    // tiles in sequence order
    line_t tile_pixels[int];
    bit tile_written[int];
    bit tile_known[int];
    rmw_job tile_last[int];

    rmw_memory memory;

    // jobs
    int next_id;
    bit [5:0] next_seq;
    rmw_job waiting[$];
    rmw_job order[$];
    int head;
    int retired;

    // expected counters and sticky bits
    longint cnt_poison;
    longint cnt_abort;
    longint replay_min;
    longint replay_max;
    longint cnt_protocol;
    longint protocol_extra;
    longint poison_extra;
    longint abort_extra;
    bit sticky_limit;
    bit sticky_protocol;
    bit sticky_decode;
    bit sticky_unsure;
    longint last_protocol;
    longint last_limit;

    // outcome left open after a broken rule
    bit relaxed;

    // statistics
    longint latency_max;
    longint on_slot;
    longint first_beat0;
    longint last_beat0;
    longint beat0_count;

    function new();
      cycle = 0;
      errors = 0;
      checks = 0;
      clear_color = 0;
      retry_limit = 3;
      color_changing = 0;
      next_clear_color = 0;
      memory = new();
      next_id = 0;
      next_seq = 0;
      head = 0;
      retired = 0;
      clear_counters();
      sticky_limit = 0;
      sticky_protocol = 0;
      sticky_decode = 0;
      sticky_unsure = 0;
      last_protocol = -1000;
      last_limit = -1000;
      relaxed = 0;
      latency_max = 0;
      on_slot = 0;
      first_beat0 = -1;
      last_beat0 = -1;
      beat0_count = 0;
    endfunction

    function void clear_counters();
      cnt_poison = 0;
      cnt_abort = 0;
      replay_min = 0;
      replay_max = 0;
      cnt_protocol = 0;
      protocol_extra = 0;
      poison_extra = 0;
      abort_extra = 0;
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR: cycle %0d: %s", cycle, text);
    endfunction

    function void check(bit ok, string text);
      checks++;
      if (!ok) error(text);
    endfunction

    function void protocol_error(int count = 1);
      cnt_protocol += count;
      sticky_protocol = 1;
      last_protocol = cycle;
    endfunction

    // queued jobs that will not be sent; their sequence numbers are used again
    function void drop_waiting();
      if (waiting.size() > 0) next_seq = waiting[0].seq;
      foreach (waiting[i]) waiting[i].dropped = 1;
      waiting.delete();
    endfunction

    // every tile clear after a fill
    function void fill_tags();
      tile_pixels.delete();
      tile_written.delete();
      tile_known.delete();
      tile_last.delete();
      memory.clear();
    endfunction

    function bit known(bit [12:0] tile);
      return tile_known.exists(tile) ? tile_known[tile] : 1'b1;
    endfunction

    function line_t pixels_of(bit [12:0] tile);
      line_t pixels;
      if (!(tile_written.exists(tile) && tile_written[tile])) begin
        for (int p = 0; p < 64; p++) pixels[32*p +: 32] = clear_color;
        return pixels;
      end
      return tile_pixels[tile];
    endfunction

    // tile with no job in flight and no write for a while
    function bit quiet_tile(bit [12:0] tile, longint quiet);
      rmw_job last;
      if (!tile_last.exists(tile)) return 1;
      last = tile_last[tile];
      if (last.lost || last.dropped) return 1;
      if (!last.sent_done) return 0;
      return (cycle - last.last_beat) >= quiet;
    endfunction

    // new job with the next sequence number
    function rmw_job make_job(bit [12:0] tile, line_t data, enables_t enables);
      rmw_job job;
      job = new(next_id);
      next_id++;
      job.seq = next_seq;
      next_seq++;
      job.tile = tile;
      job.data = data;
      job.enables = enables;
      return job;
    endfunction

    // outcome of a job that starts now, in sequence order
    function void commit(rmw_job job);
      rmw_job last;
      line_t old;
      line_t merged;
      longint c0;
      int poisoned;
      c0 = job.c0();
      last = tile_last.exists(job.tile) ? tile_last[job.tile] : null;
      if (!none(last) && (last.lost || last.dropped)) last = null;
      job.previous = last;
      job.forwarded = !none(last) && (!last.sent_done || last.last_beat >= job.wr_start - FWD_HOLD);
      if (!known(job.tile) && job.enables != '1 && !relaxed)
        error($sformatf("bench: partial write to undefined tile %0h", job.tile));

      // returns that fault
      job.used = job.forwarded ? 4'b0000 : used_mask(memory.state_at(job.tile, job.rr_start));
      job.limit_at = retry_limit;
      poisoned = 0;
      for (int a = 0; a < job.poison.size(); a++) begin
        if ((job.poison[a] & job.used) == 0) break;
        poisoned++;
      end
      job.limit = poisoned > job.limit_at;
      job.faults = job.limit ? job.limit_at + 1 : poisoned;
      job.poison_out = job.forwarded ? last.poison_out : job.limit;

      // journal merges
      job.dependent = 0;
      if (job.forwarded && last.starts == 0) begin
        if (last.faults > 0) job.dependent = (last.resolved_at < 0) ? 1 : 2;
        else if (last.dependent != 0) job.dependent = last.dependent;
      end
      if (job.faults > 0 || job.dependent == 1) begin
        replay_min++;
        replay_max++;
      end else if (job.dependent == 2) begin
        replay_max++;
      end

      // expected line
      old = job.limit ? line_t'(0) : pixels_of(job.tile);
      merged = merge(old, job.data, job.enables);
      if (job.given) begin
        job.line = job.given_line;
        job.state = job.given_state;
        merged = decode(job.given_line, job.given_state, clear_color);
      end else if (job.poison_out) begin
        job.line = merged;
        job.state = 5;
      end else begin
        encode(merged, job.line, job.state);
      end

      // allow either colour for a clear tile, but one colour for all its groups
      if (color_changing && !job.given && !job.limit && !job.forwarded &&
          !(tile_written.exists(job.tile) && tile_written[job.tile])) begin
        for (int p = 0; p < 64; p++) old[32*p +: 32] = next_clear_color;
        job.alternative = 1;
        job.alternative_pixels = merge(old, job.data, job.enables);
        if (job.poison_out) begin
          job.alternative_line = job.alternative_pixels;
          job.alternative_state = 5;
        end else begin
          encode(job.alternative_pixels, job.alternative_line, job.alternative_state);
        end
      end
      tile_pixels[job.tile] = merged;
      tile_written[job.tile] = 1;
      tile_known[job.tile] = 1;
      tile_last[job.tile] = job;
      if (relaxed) tile_known[job.tile] = 0;
      order.push_back(job);
    endfunction

    // the job took the new CLEAR_COLOR
    function void take_alternative(rmw_job job);
      job.line = job.alternative_line;
      job.state = job.alternative_state;
      job.alternative_taken = 1;
      if (tile_last.exists(job.tile) && same(tile_last[job.tile], job)) tile_pixels[job.tile] = job.alternative_pixels;
    endfunction

    // A job cut in cycle t leaves, with any line and state, only if its wr_ beat 0 was taken. Its tile is
    // undefined until a full write or a fill.
    function void cut(rmw_job job, longint t);
      job.cut = 1;
      job.cut_at = t;
      if (!(job.wr_start >= 0 && job.wr_start < t)) job.dropped = 1;
      tile_known[job.tile] = 0;
    endfunction

    // data of jobs in flight is undefined from now on
    function void relax();
      relaxed = 1;
      for (int i = retired; i < order.size(); i++) tile_known[order[i].tile] = 0;
      foreach (waiting[i]) tile_known[waiting[i].tile] = 0;
    endfunction

    // lose every unretired job, as a core reset does
    function void lose_jobs(longint reset_cycle);
      for (int i = retired; i < order.size(); i++) begin
        rmw_job job;
        job = order[i];
        if (job.lost || job.dropped) continue;
        if (job.sent_done && job.last_beat + RETIRE_CYCLES < reset_cycle - 1) continue;
        job.lost = 1;
        tile_known[job.tile] = 0;
      end
      foreach (waiting[i]) waiting[i].dropped = 1;
      waiting.delete();
      head = order.size();
      retired = order.size();
    endfunction

    // advance the retirement pointer
    function void retire();
      while (retired < head && (order[retired].lost || order[retired].dropped ||
             (order[retired].sent_done && cycle > order[retired].last_beat + RETIRE_CYCLES)))
        retired++;
    endfunction

    // job that an abort may name
    function rmw_job find_seq(bit [5:0] seq);
      for (int i = order.size() - 1; i >= retired && i >= 0; i--)
        if (order[i].seq == seq && !order[i].lost && !order[i].dropped) return order[i];
      return null;
    endfunction

    function int index_of(rmw_job job);
      for (int i = order.size() - 1; i >= 0; i--)
        if (same(order[i], job)) return i;
      return -1;
    endfunction

    function rmw_job head_job();
      while (head < order.size() && (order[head].lost || order[head].dropped)) head++;
      return (head < order.size()) ? order[head] : null;
    endfunction

    function bit all_retired();
      retire();
      return waiting.size() == 0 && retired >= order.size();
    endfunction
  endclass

  rmw_env env = new();

endpackage
