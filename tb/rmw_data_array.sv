// Data array model

module rmw_data_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dw_valid,
  input  logic [511:0] dw_data,
  input  logic [1:0]   dw_beat,
  input  logic         dw_last,
  input  logic         dw_poison,
  input  logic [12:0]  dw_tile,
  input  logic [5:0]   dw_seq,
  input  logic         dw_replay,
  input  logic         tu_valid,
  input  logic [12:0]  tu_tile,
  input  logic [3:0]   tu_state,
  output logic         da_abort,
  output logic [5:0]   da_abort_seq
);
  import rmw_format_pkg::*;
  import rmw_tb_pkg::*;

  realtime drive_delay = 0.15;
  bit checking = 0;
  bit relaxed = 0;
  bit trace = 0;
  int replay_fall = 2;
  bit quiet_ignored = 0;
  bit exact_slots = 0;

  // send in progress
  rmw_job sending = null;
  int send_beat = 0;
  bit send_discard = 0;
  bit send_open = 0;

  // abort in flight
  bit abort_request = 0;
  bit [5:0] abort_request_seq = 0;
  bit abort_now = 0;
  bit [5:0] abort_now_seq = 0;
  longint abort_cycle = -100;
  bit abort_accepted = 0;
  rmw_job abort_spill = null;
  rmw_job abort_last = null;
  longint abort_started_upto = -1;

  bit reset_seen = 0;
  longint send_start = -1;

  // late sends
  longint last_late_beat = -100;
  longint writes = 0;
  longint discarded_writes = 0;
  longint late_writes = 0;

  // cycles of aborts, for counts around a counter clear
  longint ignored_at[$];
  longint accepted_at[$];

  initial begin
    da_abort = 0;
    da_abort_seq = '0;
  end

  // abort in the next cycle
  task automatic abort(bit [5:0] seq);
    abort_request = 1;
    abort_request_seq = seq;
    @(posedge clk);
    #(drive_delay);
    while (abort_request) begin
      @(posedge clk);
      #(drive_delay);
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      abort_now = abort_request;
      abort_now_seq = abort_request_seq;
      abort_request = 0;
      da_abort = abort_now;
      da_abort_seq = abort_now ? abort_now_seq : 6'($urandom());
    end
  end

  function automatic void reset_state();
    sending = null;
    send_beat = 0;
    send_discard = 0;
    send_open = 0;
    abort_spill = null;
    abort_last = null;
    abort_accepted = 0;
    last_late_beat = -100;
  endfunction

  // whether an abort in cycle u naming seq is accepted
  function automatic rmw_job abort_target(bit [5:0] seq, longint u);
    rmw_job job;
    job = env.find_seq(seq);
    if (none(job)) return null;
    if (job.starts == 0) return null;
    if (job.sent_done && u > job.last_beat + RETIRE_CYCLES) return null;
    if (!job.sent_done && !(same(sending, job) && !send_discard && send_start < u)) return null;
    return job;
  endfunction

  // apply an accepted abort after the beats of cycle u
  function automatic void apply_abort(rmw_job target, longint u);
    int first;
    first = env.index_of(target);
    env.cnt_abort++;
    abort_cycle = u;
    abort_accepted = 1;
    for (int i = first; i < env.order.size(); i++) begin
      rmw_job job;
      job = env.order[i];
      if (job.lost || job.dropped) continue;
      if (i >= env.head && !(same(sending, job))) break;
      if (job.sent_done) env.memory.discard(job);
      job.sent_done = 0;
      job.last_beat = -1;
      abort_last = job;
    end
    if (!none(sending)) send_discard = 1;
    abort_spill = none(sending) ? env.head_job() : null;
    if (same(abort_spill, target)) abort_spill = null;
    env.head = first;
  endfunction

  // expected poison and line of one beat
  function automatic void check_beat(rmw_job job, int b, longint t);
    bit [511:0] expected;
    expected = job.line[512*b +: 512];
    env.check(dw_seq == job.seq, $sformatf("dw_seq %0d, expected %0d", dw_seq, job.seq));
    env.check(dw_tile == job.tile, $sformatf("seq %0d: dw_tile %0h, expected %0h", job.seq, dw_tile, job.tile));
    env.check(dw_beat == 2'(b), $sformatf("seq %0d: dw_beat %0d, expected %0d", job.seq, dw_beat, b));
    env.check(dw_last == (b == job.beats() - 1), $sformatf("seq %0d beat %0d: dw_last %0d", job.seq, b, dw_last));
    env.check(dw_poison == job.poison_out, $sformatf("seq %0d beat %0d: dw_poison %0d, expected %0d",
              job.seq, b, dw_poison, job.poison_out));
    if (dw_data !== expected) begin
      env.error($sformatf("seq %0d tile %0h beat %0d: dw_data differs", job.seq, job.tile, b));
      if (trace) begin
        $display("  data    %h", job.data[512*b +: 512]);
        $display("  enables %h", job.enables[64*b +: 64]);
        if (!none(job.previous)) $display("  previous line %h", job.previous.line[512*b +: 512]);
        $display("  got     %h", dw_data);
        $display("  expect  %h", expected);
      end
      for (int w = 0; w < 16; w++)
        if (dw_data[32*w +: 32] !== expected[32*w +: 32])
          $display("  word %0d: got %08h expected %08h", w, dw_data[32*w +: 32], expected[32*w +: 32]);
    end
    if (b == 0) begin
      env.check(tu_valid === 1'b1, $sformatf("seq %0d: no tu_valid with beat 0", job.seq));
      env.check(tu_tile == job.tile, $sformatf("seq %0d: tu_tile %0h, expected %0h", job.seq, tu_tile, job.tile));
      env.check(tu_state == job.state, $sformatf("seq %0d: tu_state %0d, expected %0d", job.seq, tu_state, job.state));
    end else begin
      env.check(tu_valid === 1'b0, $sformatf("seq %0d: tu_valid on beat %0d", job.seq, b));
    end
  endfunction

  // A send whose line and state are open: only its framing is checked, and what it writes is kept for the L2
  // model.
  function automatic void open_beat(rmw_job job, int b);
    env.check(dw_seq == job.seq, $sformatf("dw_seq %0d, expected %0d", dw_seq, job.seq));
    env.check(dw_tile == job.tile, $sformatf("seq %0d: dw_tile %0h, expected %0h", job.seq, dw_tile, job.tile));
    env.check(dw_beat == 2'(b), $sformatf("seq %0d: dw_beat %0d, expected %0d", job.seq, dw_beat, b));
    if (b == 0) begin
      env.check(tu_valid === 1'b1 && tu_tile == job.tile, $sformatf("seq %0d: no tu_ update with beat 0", job.seq));
      job.state = tu_state;
      job.line = '0;
    end else begin
      env.check(tu_valid === 1'b0, $sformatf("seq %0d: tu_valid on beat %0d", job.seq, b));
    end
    job.line[512*b +: 512] = dw_data;
  endfunction

  // take the outcome with the colour that beat 0 shows, or follow the send open after one error
  function automatic void choose_outcome(rmw_job job);
    if (tu_state == job.state && dw_data == job.line[511:0]) return;
    if (tu_state == job.alternative_state && dw_data == job.alternative_line[511:0]) begin
      env.take_alternative(job);
      return;
    end
    env.error($sformatf("seq %0d tile %0h: tu_state %0d, expected state %0d with every pixel %08h or every pixel %08h",
                        job.seq, job.tile, tu_state, job.state, env.clear_color, env.next_clear_color));
    send_open = 1;
    env.tile_known[job.tile] = 0;
  endfunction

  // pixels of each colour in a send that mixed them
  function automatic void report_colors(rmw_job job, int beats);
    line_t pixels;
    int old_count;
    int new_count;
    pixels = decode(job.line, job.state, env.clear_color);
    old_count = 0;
    new_count = 0;
    for (int p = 0; p < 64; p++) begin
      if (pixel(pixels, p) == pixel(job.alternative_pixels, p)) new_count++;
      else if (pixel(pixels, p) == pixel(env.pixels_of(job.tile), p)) old_count++;
    end
    $display("  seq %0d left in %0d beats as state %0d: %0d pixels of the old colour, %0d of the new, %0d of neither",
             job.seq, beats, job.state, old_count, new_count, 64 - old_count - new_count);
  endfunction

  // one cycle of the egress port
  task automatic sample(longint t);
    rmw_job due;
    bit late;
    bit on_slot;
    bit must_high;
    bit may_low;

    if (trace && (dw_valid || da_abort))
      $display("[%0d] dw valid %0d seq %0d beat %0d last %0d tile %0h poison %0d replay %0d tu %0d/%0d abort %0d/%0d",
               t, dw_valid, dw_seq, dw_beat, dw_last, dw_tile, dw_poison, dw_replay, tu_valid, tu_state, da_abort, da_abort_seq);

    // a new send
    if (dw_valid && none(sending)) begin
      due = env.head_job();
      if (!none(abort_spill) && t == abort_cycle + 1 && dw_seq == abort_spill.seq && dw_beat == 0) begin
        due = abort_spill;
        send_discard = 1;
        abort_last = abort_spill;
        if (due.starts > 0) env.replay_max++;
        else due.spilled = 1;
      end
      abort_spill = null;
      if (none(due) || !due.started()) begin
        env.error($sformatf("dw_ beat for seq %0d with no job due", dw_seq));
      end else if (due.faults > 0 && due.resolved_at < 0) begin
        env.error($sformatf("seq %0d sent before its clean return", due.seq));
      end else if (t < due.slot() && !due.cut) begin
        env.error($sformatf("seq %0d sent in cycle %0d before its issue slot %0d", due.seq, t, due.slot()));
      end else begin
        sending = due;
        send_beat = 0;
        send_start = t;
        send_open = due.cut;
        on_slot = (due.starts == 0 && t == due.slot());
        if (exact_slots && !due.cut && !on_slot)
          env.error($sformatf("seq %0d left in cycle %0d, not in its issue slot %0d", due.seq, t, due.slot()));
        if (due.starts > 0 && !send_discard) begin
          if (!due.spilled) env.replay_min++;
          env.replay_max++;
          due.spilled = 0;
        end
        due.starts++;
        if (on_slot && !send_discard) begin
          env.on_slot++;
          if (t - due.c0() > env.latency_max) env.latency_max = t - due.c0();
        end
        if (!send_discard) begin
          if (env.first_beat0 < 0) env.first_beat0 = t;
          env.last_beat0 = t;
          env.beat0_count++;
        end
      end
    end

    // beats of the send in progress
    if (!none(sending)) begin
      if (!dw_valid) begin
        env.error($sformatf("seq %0d: write stops after %0d beats", sending.seq, send_beat));
        sending = null;
      end else begin
        if (send_beat == 0 && sending.alternative && !send_open) choose_outcome(sending);
        if (send_open) open_beat(sending, send_beat);
        else check_beat(sending, send_beat, t);
        late = !(sending.starts == 1 && t == sending.slot() + send_beat && sending.has_slot()) || send_discard;
        if (late) begin
          last_late_beat = t;
          if (!dw_replay) env.error($sformatf("seq %0d beat %0d leaves outside its issue slot with dw_replay low",
                                              sending.seq, send_beat));
        end
        send_beat++;
        if (send_open ? (dw_last || send_beat == 4) : send_beat == sending.beats()) begin
          if (send_open && !sending.cut) report_colors(sending, send_beat);
          if (send_discard) begin
            discarded_writes++;
          end else begin
            sending.sends++;
            sending.sent_done = 1;
            sending.last_beat = t;
            env.memory.write(sending, t);
            env.head++;
            writes++;
            if (late) late_writes++;
          end
          sending = null;
          send_discard = 0;
          send_open = 0;
        end
      end
    end else begin
      env.check(!tu_valid, "tu_valid without dw_ beat 0");
    end

    // apply an abort driven in this cycle
    if (abort_now) begin
      rmw_job target;
      abort_now = 0;
      target = abort_target(abort_now_seq, t);
      if (none(target)) begin
        env.protocol_error();
        ignored_at.push_back(t);
        if (!quiet_ignored) $display("[%0d] abort seq %0d ignored", t, abort_now_seq);
      end else begin
        apply_abort(target, t);
        accepted_at.push_back(t);
        $display("[%0d] abort seq %0d accepted", t, abort_now_seq);
      end
    end

    // dw_replay, open while a cut job is due
    due = env.head_job();
    if (!none(due) && due.cut) return;
    if (exact_slots && none(sending) && !none(due) && due.started() && due.starts == 0 && t == due.slot())
      env.error($sformatf("seq %0d: nothing left in its issue slot %0d", due.seq, due.slot()));
    must_high = 0;
    may_low = 1;
    if (!none(due) && due.started() && due.starts > 0 && !same(sending, due)) begin
      may_low = 0;
      if (t > abort_cycle) must_high = 1;
    end
    if (none(sending) && !none(due) && due.started()) begin
      if (due.starts > 0) begin
        may_low = 0;
      end else if (t >= due.slot()) begin
        may_low = 0;
        must_high = 1;
        if (!dw_replay) env.error($sformatf("seq %0d missed its issue slot %0d with dw_replay low", due.seq, due.slot()));
      end
    end
    for (int i = env.head; i < env.order.size(); i++) begin
      rmw_job job;
      job = env.order[i];
      if (job.lost || job.dropped || job.starts > 0 || !job.started()) continue;
      if (job.faults > 0 && job.fault_cycle >= 0 && job.fault_cycle < t) begin
        may_low = 0;
        if (t >= job.slot()) must_high = 1;
      end
      if (job.after_lone && t >= job.c0()) may_low = 0;
    end
    if (t - last_late_beat <= replay_fall) may_low = 0;
    if (must_high && !dw_replay) env.error("dw_replay low while a write is late");
    if (may_low && dw_replay) env.error("dw_replay high with egress on schedule");
  endtask

  // quiet outputs in core reset
  always @(negedge clk) begin
    if (checking) begin
      if (reset_seen) begin
        env.check(!dw_valid && !tu_valid && !dw_replay, "egress valid in core reset");
      end else if (rst_n && !reset_edge && !relaxed) begin
        sample(env.cycle);
      end
    end
  end
  // outputs quiet from the second cycle after the reset edge
  bit reset_edge = 0;
  always @(posedge clk) begin
    reset_seen <= reset_edge && !rst_n;
    reset_edge <= !rst_n;
  end

endmodule
