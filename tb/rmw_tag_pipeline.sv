// Tag pipeline model

module rmw_tag_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rmw_ready,
  input  logic         rmw_reread_valid,
  input  logic [5:0]   rmw_reread_seq,
  output logic         wr_valid,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_be,
  output logic [12:0]  wr_tile,
  output logic [5:0]   wr_seq,
  output logic         rr_valid,
  output logic [511:0] rr_data,
  output logic         rr_poison,
  output logic [5:0]   rr_seq
);
  import rmw_format_pkg::*;
  import rmw_tb_pkg::*;

  typedef struct {
    rmw_job job;
    longint start;
  } write_entry_t;

  typedef struct {
    rmw_job job;
    longint start;
    line_t line;
    bit [3:0] poison;
    bit resend;
  } return_entry_t;

  typedef struct {
    bit valid;
    bit [511:0] data;
    bit [63:0] enables;
    bit [12:0] tile;
    bit [5:0] seq;
    bit poison;
  } raw_beat_t;

  realtime drive_delay = 0.15;
  bit running = 0;
  bit noise = 1;
  bit checking = 0;
  bit ignore_ready = 0;
  bit ignore_window = 0;
  bit trace = 0;
  bit relaxed = 0;
  bit hold_resends = 0;
  bit reset_noise = 0;
  bit resend_break = 0;
  bit cut_when_not_ready = 0;
  int reread_allowance = 8;
  int resend_delay_max = 6;
  longint ready_low_beats = 0;

  write_entry_t wr_plan[$];
  return_entry_t rr_plan[$];
  raw_beat_t raw_wr[longint];
  raw_beat_t raw_rr[longint];

  longint last_wr_start = -100;
  longint last_rr_start = -100;
  longint last_resend = -100;
  longint last_c0 = -100;
  longint last_lone = -100;

  rmw_job resend_queue[$];
  longint resend_earliest[$];
  rmw_job reread_expect[$];
  longint reread_from[$];
  longint reread_deadline[$];

  // re-sent returns that the block may drop next to a lone start, and request again
  rmw_job repeat_job[$];
  longint repeat_deadline[$];

  bit ready_sampled = 0;

  initial begin
    wr_valid = 0;
    wr_data = '0;
    wr_be = '0;
    wr_tile = '0;
    wr_seq = '0;
    rr_valid = 0;
    rr_data = '0;
    rr_poison = 0;
    rr_seq = '0;
  end

  // forget every planned beat, as after a core reset
  function automatic void flush();
    wr_plan.delete();
    rr_plan.delete();
    raw_wr.delete();
    raw_rr.delete();
    resend_queue.delete();
    resend_earliest.delete();
    reread_expect.delete();
    reread_from.delete();
    reread_deadline.delete();
    repeat_job.delete();
    repeat_deadline.delete();
    last_wr_start = env.cycle - 100;
    last_rr_start = env.cycle - 100;
    last_resend = env.cycle - 100;
    last_c0 = env.cycle - 100;
    last_lone = env.cycle - 100;
  endfunction

  function automatic bit idle();
    return wr_plan.size() == 0 && rr_plan.size() == 0 && resend_queue.size() == 0 &&
           reread_expect.size() == 0 && raw_wr.size() == 0 && raw_rr.size() == 0;
  endfunction

  function automatic bit [511:0] random_beat();
    bit [511:0] value;
    for (int k = 0; k < 16; k++) value[32*k +: 32] = $urandom();
    return value;
  endfunction

  // stored line as the read return carries it, garbage in unused beats
  function automatic line_t return_line(rmw_job job, longint start);
    line_t line;
    int used;
    line = env.memory.line_at(job.tile, start);
    used = used_beats(env.memory.state_at(job.tile, start));
    for (int b = used; b < 4; b++) line[512*b +: 512] = noise ? random_beat() : '0;
    return line;
  endfunction

  // Jobs unretired in this cycle, as the window counts them. A job cut before its wr_ beat 0 counts until every
  // job before it has retired.
  function automatic int window_count(longint t);
    int count;
    bit older;
    count = 0;
    older = 0;
    for (int i = env.retired; i < env.order.size(); i++) begin
      rmw_job job;
      job = env.order[i];
      if (job.lost) continue;
      if (job.dropped) begin
        if (job.cut && older) count++;
        continue;
      end
      if (job.sent_done && t > job.last_beat + RETIRE_CYCLES) continue;
      count++;
      older = 1;
    end
    return count;
  endfunction

  // poison of one return and what the block must do about it
  function automatic void plan_return(rmw_job job, longint start, bit resend);
    return_entry_t entry;
    int attempt;
    bit [3:0] mask;
    attempt = job.returns;
    mask = (attempt < job.poison.size()) ? job.poison[attempt] : 4'b0000;
    entry.job = job;
    entry.start = start;
    entry.line = (job.given && !resend) ? job.given_return : return_line(job, start);
    entry.poison = mask;
    entry.resend = resend;
    if (trace && resend) $display("[%0d] re-send seq %0d at %0d poison %b", env.cycle, job.seq, start, mask);
    rr_plan.push_back(entry);
    job.returns++;
    if (!job.forwarded && (mask & job.used) != 0) begin
      if (job.fault_cycle < 0) begin
        for (int b = 0; b < 4; b++)
          if (mask[b] && job.used[b]) begin
            job.fault_cycle = start + b;
            break;
          end
      end
      env.cnt_poison++;
      if (attempt < job.limit_at) begin
        reread_expect.push_back(job);
        reread_from.push_back(start + 1);
        reread_deadline.push_back(start + 3 + reread_allowance);
      end else begin
        env.sticky_limit = 1;
        env.last_limit = start;
        job.resolved_at = start;
      end
    end else if (resend) begin
      job.resolved_at = start;
    end
    if (resend && start <= last_lone + 12) begin
      repeat_job.push_back(job);
      repeat_deadline.push_back(start + 3 + reread_allowance);
      env.protocol_extra++;
    end
  endfunction

  // start a job with its earlier channel in cycle t, if the rules allow it
  function automatic bit try_start(longint t);
    rmw_job job;
    longint ws;
    longint rs;
    longint c0;
    job = env.waiting[0];
    ws = (job.skew >= 0) ? t : t - job.skew;
    rs = (job.skew >= 0) ? t + job.skew : t;
    if (job.lone_return) ws = -1;
    if (job.lone_write) rs = -1;
    c0 = (ws > rs) ? ws : rs;
    if (ws >= 0 && (ws < last_wr_start + 4 || ws < last_resend + 8)) return 0;
    if (rs >= 0 && (rs < last_rr_start + 4 || rs < last_resend + 4)) return 0;
    if (job.gap > 0 && c0 < last_c0 + job.gap) return 0;
    if (job.not_before > t) return 0;
    if (!ignore_window && window_count(t) + 1 > WINDOW) return 0;

    if (trace) $display("[%0d] start seq %0d tile %0h wr %0d rr %0d", t, job.seq, job.tile, ws, rs);
    job.wr_start = ws;
    job.rr_start = rs;
    void'(env.waiting.pop_front());
    env.commit(job);
    if (trace) $display("      fwd %0d used %b faults %0d limit %0d dep %0d poison %0d state %0d plan %p",
                        job.forwarded, job.used, job.faults, job.limit, job.dependent, job.poison_out, job.state, job.poison);
    if (ws >= 0) begin
      wr_plan.push_back('{job, ws});
      last_wr_start = ws;
    end
    if (rs >= 0) begin
      plan_return(job, rs, 0);
      last_rr_start = rs;
    end
    last_c0 = c0;
    if (!job.lone_write && !job.lone_return && job.earlier_start() <= last_lone + 4) job.after_lone = 1;

    // give up a start on one channel alone at the skew limit
    if (job.lone_write || job.lone_return) begin
      env.cut(job, c0 + 4);
      last_lone = c0;
    end

    // open the outcome of a job whose number is ahead
    if (job.ahead) env.cut(job, c0 + 4);
    return 1;
  endfunction

  // place a requested re-send in cycle t, if its slot is free
  function automatic bit try_resend(longint t);
    if (resend_break) begin
      if (last_rr_start > t - 4) return 0;
      plan_return(resend_queue[0], t, 1);
      void'(resend_queue.pop_front());
      void'(resend_earliest.pop_front());
      last_rr_start = t;
      return 1;
    end
    if (last_wr_start > t - 4 || last_rr_start > t - 4 || last_resend > t - 4) return 0;
    plan_return(resend_queue[0], t, 1);
    void'(resend_queue.pop_front());
    void'(resend_earliest.pop_front());
    last_resend = t;
    last_rr_start = t;
    return 1;
  endfunction

  // beats written directly, for patterns that break the rules
  function automatic void raw_write(longint start, bit [12:0] tile, bit [5:0] seq, line_t data, enables_t enables,
                                    int beats = 4);
    for (int b = 0; b < beats; b++)
      raw_wr[start + b] = '{1'b1, data[512*b +: 512], enables[64*b +: 64], tile, seq, 1'b0};
  endfunction

  function automatic void raw_return(longint start, bit [5:0] seq, line_t line, bit [3:0] poison = 0, int beats = 4);
    for (int b = 0; b < beats; b++)
      raw_rr[start + b] = '{1'b1, line[512*b +: 512], '0, '0, seq, poison[b]};
  endfunction

  function automatic longint beats_before(longint start, longint t);
    if (t <= start) return 0;
    return (t - start > 4) ? 4 : t - start;
  endfunction

  // stop the job's beats, as a tag pipeline does when rmw_ready falls inside a job
  function automatic void cut(rmw_job job, longint t);
    env.cut(job, t);
    last_lone = job.earlier_start();
    for (int i = wr_plan.size() - 1; i >= 0; i--)
      if (same(wr_plan[i].job, job)) wr_plan.delete(i);
    for (int i = rr_plan.size() - 1; i >= 0; i--)
      if (same(rr_plan[i].job, job) && !rr_plan[i].resend) rr_plan.delete(i);
    $display("[%0d] seq %0d cut by rmw_ready falling after %0d wr_ and %0d rr_ beats, %s", t, job.seq,
             beats_before(job.wr_start, t), beats_before(job.rr_start, t),
             job.dropped ? "so it never leaves" : "so it must leave");
  endfunction

  // drive one cycle
  task automatic drive(longint t);
    bit ready_now;
    bit due;
    ready_now = rmw_ready;
    ready_sampled = ready_now;

    if (rst_n) begin
      due = resend_queue.size() > 0 && resend_earliest[0] <= t && !hold_resends;
      if (due) void'(try_resend(t));
      if ((!due || resend_break) && running && env.waiting.size() > 0 && (ready_now || ignore_ready))
        void'(try_start(t));
    end

    // write channel
    wr_valid = 0;
    if (noise) begin
      wr_data = random_beat();
      wr_be = {$urandom(), $urandom()};
      wr_tile = $urandom();
      wr_seq = $urandom();
    end
    while (wr_plan.size() > 0 && wr_plan[0].start + 3 < t) void'(wr_plan.pop_front());
    while (wr_plan.size() > 0 && wr_plan[0].start <= t && cut_when_not_ready && !ready_now) cut(wr_plan[0].job, t);
    if (wr_plan.size() > 0 && wr_plan[0].start <= t) begin
      rmw_job job;
      int b;
      job = wr_plan[0].job;
      b = int'(t - wr_plan[0].start);
      wr_valid = 1;
      wr_data = job.data[512*b +: 512];
      wr_be = job.enables[64*b +: 64];
      if (b == 0 || !noise) begin
        wr_tile = job.tile;
        wr_seq = job.seq;
      end
      if (!ready_now && !ignore_ready) ready_low_beats++;
    end
    if (raw_wr.exists(t)) begin
      wr_valid = raw_wr[t].valid;
      wr_data = raw_wr[t].data;
      wr_be = raw_wr[t].enables;
      wr_tile = raw_wr[t].tile;
      wr_seq = raw_wr[t].seq;
      raw_wr.delete(t);
    end

    // read-return channel
    rr_valid = 0;
    rr_poison = noise ? $urandom() : 0;
    if (noise) begin
      rr_data = random_beat();
      rr_seq = $urandom();
    end
    while (rr_plan.size() > 0 && rr_plan[0].start + 3 < t) void'(rr_plan.pop_front());
    while (rr_plan.size() > 0 && rr_plan[0].start <= t && !rr_plan[0].resend && cut_when_not_ready && !ready_now)
      cut(rr_plan[0].job, t);
    if (rr_plan.size() > 0 && rr_plan[0].start <= t) begin
      int b;
      b = int'(t - rr_plan[0].start);
      rr_valid = 1;
      rr_data = rr_plan[0].line[512*b +: 512];
      rr_poison = rr_plan[0].poison[b];
      rr_seq = rr_plan[0].job.seq;
      if (!ready_now && !ignore_ready && !rr_plan[0].resend) ready_low_beats++;
    end
    if (raw_rr.exists(t)) begin
      rr_valid = raw_rr[t].valid;
      rr_data = raw_rr[t].data;
      rr_poison = raw_rr[t].poison;
      rr_seq = raw_rr[t].seq;
      raw_rr.delete(t);
    end

    // beats that the core reset must ignore
    if (reset_noise && !rst_n) begin
      wr_valid = $urandom();
      rr_valid = $urandom();
      wr_data = random_beat();
      rr_data = random_beat();
      wr_be = {$urandom(), $urandom()};
      wr_tile = $urandom();
      wr_seq = $urandom();
      rr_seq = $urandom();
      rr_poison = $urandom();
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      drive(env.cycle);
    end
  end

  // re-read requests: one per poisoned return, in fault order, within the allowance
  always @(negedge clk) begin
    longint t;
    t = env.cycle;
    if (relaxed) begin
      reread_expect.delete();
      reread_from.delete();
      reread_deadline.delete();
    end else if (checking && rst_n) begin
      while (repeat_job.size() > 0 && t > repeat_deadline[0]) begin
        void'(repeat_job.pop_front());
        void'(repeat_deadline.pop_front());
      end
      if (rmw_reread_valid && repeat_job.size() > 0 && repeat_job[0].seq == rmw_reread_seq) begin
        rmw_job job;
        job = repeat_job[0];
        job.rereads++;
        job.resolved_at = -1;
        env.protocol_error();
        env.protocol_extra--;
        $display("[%0d] re-sent return of seq %0d dropped next to a lone start, and requested again", t, job.seq);
        resend_queue.push_back(job);
        resend_earliest.push_back(t + 1 + ((resend_delay_max > 0) ? $urandom_range(0, resend_delay_max) : 0));
        void'(repeat_job.pop_front());
        void'(repeat_deadline.pop_front());
      end else if (rmw_reread_valid) begin
        if (reread_expect.size() == 0) begin
          env.error($sformatf("re-read request for seq %0d that no fault explains", rmw_reread_seq));
        end else if (reread_expect[0].seq != rmw_reread_seq) begin
          env.error($sformatf("re-read request for seq %0d, expected seq %0d", rmw_reread_seq, reread_expect[0].seq));
        end else if (t < reread_from[0]) begin
          env.error($sformatf("re-read request for seq %0d before its poisoned beat", rmw_reread_seq));
        end else begin
          rmw_job job;
          job = reread_expect[0];
          job.rereads++;
          if (trace) $display("[%0d] re-read request seq %0d", t, job.seq);
          resend_queue.push_back(job);
          resend_earliest.push_back(t + 1 + ((resend_delay_max > 0) ? $urandom_range(0, resend_delay_max) : 0) +
                                    job.resend_delay);
          void'(reread_expect.pop_front());
          void'(reread_from.pop_front());
          void'(reread_deadline.pop_front());
        end
      end
      if (reread_expect.size() > 0 && t > reread_deadline[0]) begin
        env.error($sformatf("no re-read request for seq %0d by cycle %0d", reread_expect[0].seq, reread_deadline[0]));
        void'(reread_expect.pop_front());
        void'(reread_from.pop_front());
        void'(reread_deadline.pop_front());
      end
    end
  end

endmodule
