// Read-modify-write core

module rmw_core (
  input clk,
  input rst_n,
  input scan_en,
  input ready,

  // West channels
  input wr_valid,
  input [511:0] wr_data,
  input [63:0] wr_be,
  input [12:0] wr_tile,
  input [5:0] wr_seq,
  input rr_valid,
  input [511:0] rr_data,
  input rr_poison,
  input [5:0] rr_seq,
  output rmw_reread_valid,
  output [5:0] rmw_reread_seq,

  // East ports
  output dw_valid,
  output [511:0] dw_data,
  output [1:0] dw_beat,
  output dw_last,
  output dw_poison,
  output [12:0] dw_tile,
  output [5:0] dw_seq,
  output dw_replay,
  output tu_valid,
  output [12:0] tu_tile,
  output [3:0] tu_state,
  input da_abort,
  input [5:0] da_abort_seq,

  // Configuration and fill
  input [31:0] cfg_clear_color,
  input [3:0] cfg_retry_limit,
  input fill_start,
  output fill_busy,
  output fill_done,

  // Events and status
  output evt_poison,
  output evt_abort,
  output evt_replay,
  output evt_protocol,
  output evt_poison_limit,
  output [5:0] stat_oldest_seq,
  output stat_fault_pending,
  output [1:0] stat_replay_state,

  // Tag store
  output [3:0] tag_ce,
  output [3:0] tag_we,
  output [31:0] tag_addr,
  output [127:0] tag_wdata,
  input [127:0] tag_rdata,

  // Merge buffer
  output [7:0] mb_ce,
  output [7:0] mb_we,
  output [47:0] mb_addr,
  output [2047:0] mb_wdata,
  input [2047:0] mb_rdata,

  // Journal
  output [3:0] jd_ce,
  output [3:0] jd_we,
  output [23:0] jd_addr,
  output [1023:0] jd_wdata,
  input [1023:0] jd_rdata,
  output jb_ce,
  output jb_we,
  output [6:0] jb_addr,
  output [63:0] jb_wdata,
  input [63:0] jb_rdata
);

  localparam KIND_NEW = 2'd0;
  localparam KIND_RESENT = 2'd1;
  localparam KIND_JOURNAL = 2'd2;

  // Map a state to its used beats
  function automatic [3:0] used_beats(input [3:0] state);
    case (state)
      4'd1: used_beats = 4'b0001;
      4'd2: used_beats = 4'b0011;
      4'd3: used_beats = 4'b0111;
      4'd4: used_beats = 4'b1111;
      4'd5: used_beats = 4'b1111;
      default: used_beats = 4'b0000;
    endcase
  endfunction

  // Map a state to its unpack mode
  function automatic [2:0] unpack_mode(input [3:0] state);
    if (state == 4'd0) begin
      unpack_mode = 3'd0;
    end else if (state <= 4'd4) begin
      unpack_mode = 3'd1;
    end else if (state == 4'd5) begin
      unpack_mode = 3'd2;
    end else begin
      unpack_mode = 3'd3;
    end
  endfunction

  // Take in the west channels
  wire tag_read;
  wire [12:0] tag_read_tile;
  wire job_create;
  wire [5:0] job_seq;
  wire [12:0] job_tile;
  wire journal_write;
  wire [4:0] journal_write_slot;
  wire [1:0] journal_write_beat;
  wire [511:0] journal_write_data;
  wire [63:0] journal_write_enables;
  wire [31:0] awaited;
  wire [127:0] states;
  wire [3:0] live_state;
  wire create_found;
  wire [5:0] create_source;
  wire pass_start;
  wire pass_resent;
  wire [5:0] pass_seq;
  wire [3:0] pass_state;
  wire pass_found;
  wire [5:0] pass_source;
  wire pass_delayed;
  wire stream_active;
  wire [1:0] stream_group;
  wire [511:0] old_beat;
  wire old_poison;
  wire [511:0] write_beat;
  wire [63:0] write_enables;
  wire beat_seen;
  wire ingress_quiet;
  wire ingress_error;
  wire resent_refused;
  wire [5:0] resent_refused_seq;

  rmw_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_be(wr_be),
    .wr_tile(wr_tile),
    .wr_seq(wr_seq),
    .rr_valid(rr_valid),
    .rr_data(rr_data),
    .rr_poison(rr_poison),
    .rr_seq(rr_seq),
    .tag_read(tag_read),
    .tag_read_tile(tag_read_tile),
    .job_create(job_create),
    .job_seq(job_seq),
    .job_tile(job_tile),
    .journal_write(journal_write),
    .journal_slot(journal_write_slot),
    .journal_beat(journal_write_beat),
    .journal_data(journal_write_data),
    .journal_enables(journal_write_enables),
    .awaited(awaited),
    .states(states),
    .live_state(live_state),
    .live_found(create_found),
    .live_source(create_source),
    .pass_start(pass_start),
    .pass_resent(pass_resent),
    .pass_seq(pass_seq),
    .pass_state(pass_state),
    .pass_found(pass_found),
    .pass_source(pass_source),
    .pass_delayed(pass_delayed),
    .stream_active(stream_active),
    .stream_group(stream_group),
    .old_beat(old_beat),
    .old_poison(old_poison),
    .write_beat(write_beat),
    .write_enables(write_enables),
    .resent_refused(resent_refused),
    .resent_refused_seq(resent_refused_seq),
    .beat_seen(beat_seen),
    .quiet(ingress_quiet),
    .protocol_error(ingress_error)
  );

  // Read and update the tag store
  wire tag_write;
  wire [12:0] tag_write_tile;
  wire [3:0] tag_write_state;

  rmw_tag_ctrl u_tag_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .read(tag_read),
    .read_tile(tag_read_tile),
    .state(live_state),
    .write(tag_write),
    .write_tile(tag_write_tile),
    .write_state(tag_write_state),
    .fill_start(fill_start),
    .fill_busy(fill_busy),
    .fill_done(fill_done),
    .ram_ce(tag_ce),
    .ram_we(tag_we),
    .ram_addr(tag_addr),
    .ram_wdata(tag_wdata),
    .ram_rdata(tag_rdata)
  );

  // Job table and egress wires
  wire window_error;
  wire window_open;
  wire [5:0] oldest;
  wire retiring;
  wire retiring_due;
  wire [5:0] retiring_seq;
  wire [31:0] dependent;
  wire [4:0] candidate_slot;
  wire candidate_ready;
  wire [5:0] candidate_source;
  wire candidate_zero;
  wire late_next;
  wire fault_pending;
  wire [5:0] oldest_faulted;
  wire [1:0] replay_state;
  wire resend_pending;
  wire resend_event;
  wire [5:0] next_commit;
  wire next_merged;
  wire next_hole;
  wire abort_taken;
  wire [5:0] abort_taken_seq;
  wire [5:0] unsent_after;
  wire abort_error;
  wire rollback;
  wire [5:0] rollback_seq;
  wire sent_first;
  wire [4:0] sent_first_slot;
  wire sent_last;
  wire [5:0] sent_last_seq;
  wire slot_missed;
  wire [5:0] tile_seq;
  wire [12:0] tile;
  wire [4:0] header_slot;
  wire [7:0] header_codes;
  wire [31:0] header_bases;
  wire [3:0] header_state;
  wire header_poison;
  wire pack_read;
  wire [5:0] pack_seq;
  wire pack_bank;
  wire [1:0] pack_group;
  wire pack_late;
  wire [511:0] pack_data;
  wire [511:0] hold_even;
  wire [511:0] hold_odd;
  wire [511:0] forward_data;
  wire [511:0] journal_data;
  wire [63:0] journal_enables;
  wire journal_conflict;

  // Hold passes in stages 2 to 10, stage 1 is formed below
  reg stage_valid [2:10];
  reg [1:0] stage_kind [2:10];
  reg [5:0] stage_seq [2:10];
  reg stage_forward [2:10];
  reg stage_zero [2:10];
  reg [5:0] stage_source [2:10];
  reg stage_cancel [2:10];
  reg stage_unreadable [2:10];
  reg [3:0] stage_used [2:10];
  reg stage_poisoned [2:10];
  reg [3:0] stage_issued [2:10];
  reg [3:0] stage_state [2:10];
  reg stage_delayed [2:10];
  reg stage_bank [2:10];
  reg stage_source_bank [2:10];

  // Give every stage one view
  reg view_valid [1:10];
  reg [1:0] view_kind [1:10];
  reg [5:0] view_seq [1:10];
  reg view_forward [1:10];
  reg view_zero [1:10];
  reg [5:0] view_source [1:10];
  reg view_cancel [1:10];
  reg view_unreadable [1:10];
  reg [3:0] view_used [1:10];
  reg view_poisoned [1:10];
  reg [3:0] view_issued [1:10];
  reg [3:0] view_state [1:10];
  reg view_delayed [1:10];
  reg view_bank [1:10];
  reg view_source_bank [1:10];

  // Take journal merges from the replay engine
  wire launch_valid;
  wire [5:0] launch_seq;
  wire [5:0] launch_source;
  wire launch_zero;

  // Give each new pass the other merge-buffer bank than the pass before it, and keep the bank of each number.
  // Successive passes then never share a bank, also where a number between them has no job. The table is
  // indexed by the whole number, because a retired job stays a forwarding source while the job 32 numbers
  // after it has its pass.
  reg [63:0] bank;
  reg bank_next;
  wire new_pass = pass_start && !pass_resent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= 64'd0;
      bank_next <= 1'b0;
    end else if (new_pass) begin
      bank[pass_seq] <= bank_next;
      bank_next <= !bank_next;
    end
  end

  // Look up the job table
  wire classify_blocked;

  wire [3:0] first_state = pass_state;
  wire [3:0] first_used = used_beats(first_state);
  wire first_found = pass_found;
  wire [5:0] first_source = pass_source;

  always_comb begin
    view_valid[1] = pass_start || launch_valid;
    view_kind[1] = pass_start ? (pass_resent ? KIND_RESENT : KIND_NEW) : KIND_JOURNAL;
    view_seq[1] = pass_start ? pass_seq : launch_seq;
    view_forward[1] = pass_start ? !pass_resent && first_found : !launch_zero;
    view_zero[1] = !pass_start && launch_zero;
    view_source[1] = pass_start ? first_source : launch_source;
    view_cancel[1] = 1'b0;
    view_unreadable[1] = 1'b0;
    view_used[1] = pass_start ? first_used : 4'd0;
    view_poisoned[1] = pass_start && old_poison && first_used[0];
    view_issued[1] = 4'd0;
    view_state[1] = first_state;
    view_delayed[1] = pass_start && pass_delayed;
    view_bank[1] = pass_start ? (pass_resent ? bank[pass_seq] : bank_next) : bank[launch_seq];
    view_source_bank[1] = bank[pass_start ? first_source : launch_source];
    for (int k = 2; k <= 10; k++) begin
      view_valid[k] = stage_valid[k];
      view_kind[k] = stage_kind[k];
      view_seq[k] = stage_seq[k];
      view_forward[k] = stage_forward[k];
      view_zero[k] = stage_zero[k];
      view_source[k] = stage_source[k];
      view_cancel[k] = stage_cancel[k];
      view_unreadable[k] = stage_unreadable[k];
      view_used[k] = stage_used[k];
      view_poisoned[k] = stage_poisoned[k];
      view_issued[k] = stage_issued[k];
      view_state[k] = stage_state[k];
      view_delayed[k] = stage_delayed[k];
      view_bank[k] = stage_bank[k];
      view_source_bank[k] = stage_source_bank[k];
    end
  end

  // Mark a job dependent in c2 while its source has not merged
  wire mark_dependent = view_valid[2] && view_kind[2] == KIND_NEW && !view_cancel[2] && view_forward[2] && classify_blocked;
  wire unreadable_now = view_valid[2] && view_kind[2] != KIND_JOURNAL && !view_forward[2] && view_state[2] >= 4'd6;

  // Decide the fault in c4 from poison on used beats
  wire fault = view_valid[4] && view_kind[4] != KIND_JOURNAL && !view_cancel[4] && !view_forward[4]
               && (view_poisoned[4] || (old_poison && view_used[4][3]));

  // Pass events to the job table a cycle later
  reg dependent_event;
  reg [4:0] dependent_slot;
  reg fault_event;
  reg [5:0] fault_seq;
  reg missed_event;
  reg [4:0] missed_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dependent_event <= 1'b0;
      fault_event <= 1'b0;
      missed_event <= 1'b0;
    end else begin
      dependent_event <= mark_dependent;
      fault_event <= fault;
      missed_event <= slot_missed;
    end
    dependent_slot <= view_seq[2][4:0];
    fault_seq <= view_seq[4];
    missed_slot <= view_seq[8][4:0];
  end

  // Merge controls of this cycle, registered below
  reg merge_active;
  reg merge_write;
  reg merge_first;
  reg [5:0] merge_seq;
  reg merge_bank;
  reg [1:0] merge_group;

  // Schedule forwarding reads, oldest pass first and groups in order, each due by c4+g
  // A read at its deadline goes straight to the merge, an earlier one into holding entry g[0].
  // Each candidate (stage k, group g) is checked against the sources in flight on its own, so the pick
  // is a flat select ahead of the merge-buffer ports.
  reg [5:0] forward_source;
  reg forward_bank;
  reg [1:0] forward_group;
  reg forward_due;
  reg [3:0] forward_candidate [2:7];
  reg [7:2] forward_first_busy;
  reg [3:0] forward_blocked [2:7];
  reg [3:0] forward_pick [2:7];
  reg [3:0] forward_pack_busy [2:7];
  reg [3:0] forward_free [2:7];
  reg forward_older;
  reg forward_lower;
  reg [1:0] entry_busy;
  reg forward_grant;
  reg pack_cancel;

  always_comb begin
    // Compare the pass entering c1 both ways, because the pass start comes late in the cycle
    for (int k = 2; k <= 7; k++) begin
      forward_first_busy[k] = pass_start ? pass_seq == view_source[k] : launch_valid && launch_seq == view_source[k];
    end
    // Find candidates and wait for the source group to be written
    for (int k = 2; k <= 7; k++) begin
      for (int g = 0; g < 4; g++) begin
        forward_candidate[k][g] = view_valid[k] && view_forward[k] && !view_cancel[k] && !view_issued[k][g] && k <= 4 + g;
        forward_blocked[k][g] = forward_first_busy[k];
        for (int j = 2; j <= 8; j++) begin
          if (view_valid[j] && view_seq[j] == view_source[k] && j < 6 + g) begin
            forward_blocked[k][g] = 1'b1;
          end
        end
      end
    end
    // Check the ports of each candidate's pair {source bank, g[0]}; merge writes and pack reads win,
    // except that a late pack read gives way to a read at its deadline
    for (int k = 2; k <= 7; k++) begin
      for (int g = 0; g < 4; g++) begin
        forward_pack_busy[k][g] = pack_read && pack_bank == view_source_bank[k] && pack_group[0] == 1'(g)
                                  && !(pack_seq == view_source[k] && pack_group == 2'(g));
        forward_free[k][g] = !(merge_write && merge_bank == view_source_bank[k] && merge_group[0] == 1'(g))
                             && (!forward_pack_busy[k][g] || (pack_late && k == 4 + g));
      end
    end
    // Pick the oldest stage with a candidate, then its lowest group
    forward_older = 1'b0;
    for (int k = 7; k >= 2; k--) begin
      forward_lower = 1'b0;
      for (int g = 0; g < 4; g++) begin
        forward_pick[k][g] = forward_candidate[k][g] && !forward_older && !forward_lower;
        forward_lower = forward_lower || forward_candidate[k][g];
      end
      forward_older = forward_older || forward_lower;
    end
    // Reuse an entry once its group merges by the cycle after the read
    entry_busy = 2'd0;
    for (int j = 2; j <= 8; j++) begin
      for (int h = 0; h < 4; h++) begin
        if (view_valid[j] && view_issued[j][h] && j < 4 + h) begin
          entry_busy[h % 2] = 1'b1;
        end
      end
    end
    // Drive the picked read
    forward_source = 6'd0;
    forward_bank = 1'b0;
    forward_group = 2'd0;
    forward_due = 1'b0;
    forward_grant = 1'b0;
    pack_cancel = 1'b0;
    for (int k = 2; k <= 7; k++) begin
      if (forward_pick[k] != 4'd0) begin
        forward_source = forward_source | view_source[k];
        forward_bank = forward_bank | view_source_bank[k];
      end
      for (int g = 0; g < 4; g++) begin
        if (forward_pick[k][g]) begin
          forward_group = forward_group | 2'(g);
          forward_due = forward_due || k == 4 + g;
        end
        if (forward_pick[k][g] && !forward_blocked[k][g] && !entry_busy[g % 2] && forward_free[k][g]) begin
          forward_grant = 1'b1;
          pack_cancel = forward_pack_busy[k][g];
        end
      end
    end
  end

  // Read the journal in c3+g for merges from it
  reg journal_read;
  reg [4:0] journal_read_slot;
  reg [1:0] journal_read_beat;

  always_comb begin
    journal_read = 1'b0;
    journal_read_slot = 5'd0;
    journal_read_beat = 2'd0;
    for (int k = 3; k <= 6; k++) begin
      if (view_valid[k] && view_kind[k] != KIND_NEW && !view_cancel[k]) begin
        journal_read = 1'b1;
        journal_read_slot = view_seq[k][4:0];
        journal_read_beat = 2'(k - 3);
      end
    end
  end

  // Drop a journal merge when any beat arrives
  wire squash = beat_seen || journal_conflict;

  // Advance the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 2; k <= 10; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      for (int k = 2; k <= 10; k++) begin
        stage_valid[k] <= view_valid[k - 1] && !(k <= 8 && view_kind[k - 1] == KIND_JOURNAL && squash);
      end
    end
    for (int k = 2; k <= 10; k++) begin
      stage_kind[k] <= view_kind[k - 1];
      stage_seq[k] <= view_seq[k - 1];
      stage_forward[k] <= view_forward[k - 1];
      stage_zero[k] <= view_zero[k - 1];
      stage_source[k] <= view_source[k - 1];
      stage_cancel[k] <= view_cancel[k - 1];
      stage_unreadable[k] <= view_unreadable[k - 1];
      stage_used[k] <= view_used[k - 1];
      stage_poisoned[k] <= view_poisoned[k - 1];
      stage_issued[k] <= view_issued[k - 1];
      stage_state[k] <= view_state[k - 1];
      stage_delayed[k] <= view_delayed[k - 1];
      stage_bank[k] <= view_bank[k - 1];
      stage_source_bank[k] <= view_source_bank[k - 1];
    end
    // Classify in c2
    if (mark_dependent) begin
      stage_cancel[3] <= 1'b1;
    end
    stage_unreadable[3] <= unreadable_now;
    // Collect poison of beats 1 and 2
    for (int k = 3; k <= 4; k++) begin
      stage_poisoned[k] <= view_poisoned[k - 1] || (old_poison && view_used[k - 1][k - 2]);
    end
    if (fault) begin
      stage_cancel[5] <= 1'b1;
    end
    // Record issued forwarding reads
    for (int k = 2; k <= 7; k++) begin
      for (int g = 0; g < 4; g++) begin
        if (forward_grant && forward_pick[k][g]) begin
          stage_issued[k + 1][g] <= 1'b1;
        end
      end
    end
  end

  // Unpack the old line of a new or re-sent return
  reg [7:0] unpack_codes_held;
  reg [31:0] unpack_bases_held;
  reg [2:0] unpack_mode_held;
  reg [31:0] unpack_clear_held;
  reg [511:0] previous_old_beat;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      unpack_codes_held <= old_beat[7:0];
      unpack_bases_held <= old_beat[39:8];
      unpack_mode_held <= unpack_mode(first_state);
      unpack_clear_held <= cfg_clear_color;
    end
    previous_old_beat <= old_beat;
  end

  reg unpack_valid;

  always_comb begin
    unpack_valid = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (view_valid[k] && view_kind[k] != KIND_JOURNAL) begin
        unpack_valid = 1'b1;
      end
    end
  end

  wire unpack_out_valid;
  wire [511:0] unpack_pixels;

  rmw_unpack u_unpack (
    .clk(clk),
    .enable(1'b1),
    .in_valid(unpack_valid),
    .in_group(stream_group),
    .in_mode(stream_active ? unpack_mode_held : unpack_mode(first_state)),
    .in_codes(stream_active ? unpack_codes_held : old_beat[7:0]),
    .in_bases(stream_active ? unpack_bases_held : old_beat[39:8]),
    .in_clear_color(stream_active ? unpack_clear_held : cfg_clear_color),
    .in_beat(old_beat),
    .in_prev_beat(previous_old_beat),
    .out_valid(unpack_out_valid),
    // verilator lint_off PINCONNECTEMPTY
    .out_group(),
    // verilator lint_on PINCONNECTEMPTY
    .out_pixels(unpack_pixels)
  );

  // Merge group g in c5+g and write it to the merge buffer in the same cycle.
  // The controls are registered a cycle ahead from stages 4 to 7, with that cycle's fault and drop.
  reg [2:0] merge_old_next;
  reg merge_journal_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_active <= 1'b0;
      merge_write <= 1'b0;
    end else begin
      merge_active <= 1'b0;
      merge_write <= 1'b0;
      for (int k = 4; k <= 7; k++) begin
        if (view_valid[k] && !(view_kind[k] == KIND_JOURNAL && squash)) begin
          merge_active <= 1'b1;
          merge_write <= !view_cancel[k] && !(k == 4 && fault);
        end
      end
    end
    merge_first <= 1'b0;
    merge_seq <= 6'd0;
    merge_bank <= 1'b0;
    merge_group <= 2'd0;
    for (int k = 4; k <= 7; k++) begin
      if (view_valid[k]) begin
        merge_first <= k == 4;
        merge_seq <= view_seq[k];
        merge_bank <= view_bank[k];
        merge_group <= 2'(k - 4);
      end
    end
  end

  // Pick the old-line source of the next merge (unpacked, holding entry 0 or 1, read data or zero)
  always_comb begin
    merge_old_next = 3'd0;
    merge_journal_next = 1'b0;
    for (int k = 4; k <= 7; k++) begin
      if (view_valid[k]) begin
        merge_journal_next = view_kind[k] != KIND_NEW;
        if (view_zero[k]) begin
          merge_old_next = 3'd4;
        end else if (view_forward[k]) begin
          merge_old_next = view_issued[k][k - 4] ? 3'(1 + (k - 4) % 2) : 3'd3;
        end
      end
    end
  end

  wire [511:0] merged_pixels;

  rmw_merge u_merge (
    .clk(clk),
    .scan_en(scan_en),
    .unpack_valid(unpack_out_valid),
    .unpack_pixels(unpack_pixels),
    .old_next(merge_old_next),
    .journal_next(merge_journal_next),
    .hold_even(hold_even),
    .hold_odd(hold_odd),
    .read_data(forward_data),
    .write_data(write_beat),
    .write_enables(write_enables),
    .journal_data(journal_data),
    .journal_enables(journal_enables),
    .merged_pixels(merged_pixels)
  );

  // Copy the minimum and maximum at the end of c9
  wire [31:0] range_min;
  wire [31:0] range_max;
  reg [31:0] copy_min;
  reg [31:0] copy_max;

  rmw_range u_range (
    .clk(clk),
    .enable(1'b1),
    .in_valid(merge_active),
    .in_first(merge_first),
    .in_pixels(merged_pixels),
    .min(range_min),
    .max(range_max)
  );

  always_ff @(posedge clk) begin
    if (view_valid[9]) begin
      copy_min <= range_min;
      copy_max <= range_max;
    end
  end

  // Choose widths, bases and state in c10
  wire [7:0] choice_codes;
  wire [31:0] choice_bases;
  wire [3:0] choice_state;

  rmw_width_choice u_width_choice (
    .min(copy_min),
    .max(copy_max),
    .codes(choice_codes),
    .bases(choice_bases),
    // verilator lint_off PINCONNECTEMPTY
    .total_width(),
    .compressed(),
    .state(choice_state),
    .beats()
    // verilator lint_on PINCONNECTEMPTY
  );

  wire source_poison;
  wire complete = view_valid[10] && !view_cancel[10];
  wire complete_poison = view_unreadable[10] || view_zero[10] || (view_forward[10] && source_poison);
  wire [3:0] complete_state = complete_poison ? 4'd5 : choice_state;

  rmw_header_table u_header_table (
    .clk(clk),
    .write(complete),
    .write_slot(view_seq[10][4:0]),
    .write_codes(choice_codes),
    .write_bases(choice_bases),
    .write_state(complete_state),
    .write_poison(complete_poison),
    .read_slot(header_slot),
    .read_codes(header_codes),
    .read_bases(header_bases),
    .read_state(header_state),
    .read_poison(header_poison)
  );

  // Keep the journal
  rmw_journal u_journal (
    .clk(clk),
    .scan_en(scan_en),
    .write(journal_write),
    .write_slot(journal_write_slot),
    .write_beat(journal_write_beat),
    .write_data(journal_write_data),
    .write_enables(journal_write_enables),
    .read(journal_read),
    .read_slot(journal_read_slot),
    .read_beat(journal_read_beat),
    .read_conflict(journal_conflict),
    .read_data(journal_data),
    .read_enables(journal_enables),
    .data_ce(jd_ce),
    .data_we(jd_we),
    .data_addr(jd_addr),
    .data_wdata(jd_wdata),
    .data_rdata(jd_rdata),
    .enable_ce(jb_ce),
    .enable_we(jb_we),
    .enable_addr(jb_addr),
    .enable_wdata(jb_wdata),
    .enable_rdata(jb_rdata)
  );

  // Run the merge buffer
  rmw_merge_buffer u_merge_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(merge_write),
    .write_seq(merge_seq),
    .write_bank(merge_bank),
    .write_group(merge_group),
    .write_data(merged_pixels),
    .pack_read(pack_read),
    .pack_seq(pack_seq),
    .pack_bank(pack_bank),
    .pack_group(pack_group),
    .pack_cancel(pack_cancel),
    .pack_data(pack_data),
    .forward_read(forward_grant),
    .forward_source(forward_source),
    .forward_bank(forward_bank),
    .forward_group(forward_group),
    .forward_due(forward_due),
    .hold_even(hold_even),
    .hold_odd(hold_odd),
    .forward_data(forward_data),
    .ram_ce(mb_ce),
    .ram_we(mb_we),
    .ram_addr(mb_addr),
    .ram_wdata(mb_wdata),
    .ram_rdata(mb_rdata)
  );

  // Track the jobs
  rmw_job_table u_job_table (
    .clk(clk),
    .rst_n(rst_n),
    .retry_limit(cfg_retry_limit),
    .probe_tile(tag_read_tile),
    .create(job_create),
    .create_seq(job_seq),
    .create_tile(job_tile),
    .create_state(live_state),
    .window_error(window_error),
    .create_found(create_found),
    .create_source(create_source),
    .classify_source(view_source[2]),
    .classify_blocked(classify_blocked),
    .states(states),
    .awaited(awaited),
    .poison_seq(view_source[10]),
    .poison_bit(source_poison),
    .tile_seq(tile_seq),
    .seq_tile(tile),
    .merged_slot(next_commit[4:0]),
    .slot_merged(next_merged),
    .slot_hole(next_hole),
    .mark_dependent(dependent_event),
    .mark_slot(dependent_slot),
    .fault(fault_event),
    .fault_seq(fault_seq),
    .resent_start(pass_start && pass_resent),
    .resent_slot(pass_seq[4:0]),
    .journal_commit(view_valid[7] && view_kind[7] == KIND_JOURNAL && !view_cancel[7] && !squash),
    .journal_slot(view_seq[7][4:0]),
    .complete(complete),
    .complete_seq(view_seq[10]),
    .complete_poison(complete_poison),
    .slot_missed(missed_event),
    .slot_missed_slot(missed_slot),
    .rerequest(resent_refused),
    .rerequest_seq(resent_refused_seq),
    .sent_first(sent_first),
    .sent_first_slot(sent_first_slot),
    .sent_last(sent_last),
    .sent_last_seq(sent_last_seq),
    .abort_taken(abort_taken),
    .abort_taken_seq(abort_taken_seq),
    .next_unsent(unsent_after),
    .next_commit(next_commit),
    .rollback(rollback),
    .rollback_seq(rollback_seq),
    .reread_valid(rmw_reread_valid),
    .reread_seq(rmw_reread_seq),
    .poison_event(evt_poison),
    .limit_event(evt_poison_limit),
    .resend_event(resend_event),
    .window_open(window_open),
    .oldest(oldest),
    .retiring(retiring),
    .retiring_due(retiring_due),
    .retiring_seq(retiring_seq),
    .dependent(dependent),
    .candidate_slot(candidate_slot),
    .candidate_ready(candidate_ready),
    .candidate_source(candidate_source),
    .candidate_zero(candidate_zero),
    .late_next(late_next),
    .fault_pending(fault_pending),
    .oldest_faulted(oldest_faulted),
    .resend_pending(resend_pending)
  );

  // Hold a late send whose reads would meet a merge write, worked out a cycle ahead for both groups.
  // A pass that enters stage 1 in the send's first cycle writes too late to meet its reads.
  reg [1:0] blocked_group;

  always_ff @(posedge clk) begin
    blocked_group <= 2'b00;
    for (int j = 1; j <= 7; j++) begin
      for (int g = 0; g < 4; g++) begin
        if (view_valid[j] && !view_cancel[j] && g + 3 - j >= 0 && g + 3 - j <= 3 && ((g + 3 - j) % 2) == (g % 2)) begin
          blocked_group[view_bank[j]] <= 1'b1;
        end
      end
    end
  end

  wire next_bank = bank[next_commit];
  wire next_blocked = blocked_group[next_bank];

  // Launch journal merges
  reg pipeline_busy;
  reg journal_busy;

  always_comb begin
    pipeline_busy = view_valid[1];
    journal_busy = 1'b0;
    for (int k = 2; k <= 8; k++) begin
      pipeline_busy = pipeline_busy || view_valid[k];
    end
    for (int k = 1; k <= 10; k++) begin
      journal_busy = journal_busy || (view_valid[k] && view_kind[k] != KIND_NEW);
    end
  end

  rmw_replay u_replay (
    .clk(clk),
    .rst_n(rst_n),
    .oldest(oldest),
    .dependent(dependent),
    .candidate_slot(candidate_slot),
    .candidate_ready(candidate_ready),
    .candidate_source(candidate_source),
    .candidate_zero(candidate_zero),
    .pipeline_empty(!pipeline_busy),
    .ingress_quiet(ingress_quiet),
    .beat_seen(beat_seen),
    .fill_busy(fill_busy),
    .launch_valid(launch_valid),
    .launch_seq(launch_seq),
    .launch_source(launch_source),
    .launch_zero(launch_zero),
    .resend_event(resend_event),
    .journal_complete(complete && view_kind[10] != KIND_NEW),
    .evt_replay(evt_replay),
    .fault_pending(fault_pending),
    .journal_busy(journal_busy),
    .resend_pending(resend_pending),
    .replay_state(replay_state)
  );

  // Register the status for the mirror
  reg fault_pending_held;
  reg [5:0] oldest_faulted_held;
  reg [1:0] replay_state_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_pending_held <= 1'b0;
      oldest_faulted_held <= 6'd0;
      replay_state_held <= 2'd0;
    end else begin
      fault_pending_held <= fault_pending;
      oldest_faulted_held <= oldest_faulted;
      replay_state_held <= replay_state;
    end
  end

  assign stat_fault_pending = fault_pending_held;
  assign stat_oldest_seq = oldest_faulted_held;
  assign stat_replay_state = replay_state_held;

  // Send on the east ports
  wire pack_valid;
  wire [1:0] pack_in_group;
  wire pack_compressed;
  wire [7:0] pack_codes;
  wire [31:0] pack_bases;
  wire out_valid;
  wire [1:0] out_beat;
  wire out_last;
  wire [511:0] out_data;

  rmw_pack u_pack (
    .clk(clk),
    .enable(1'b1),
    .in_valid(pack_valid),
    .in_group(pack_in_group),
    .in_pixels(pack_data),
    .in_compressed(pack_compressed),
    .in_codes(pack_codes),
    .in_bases(pack_bases),
    .out_valid(out_valid),
    .out_beat(out_beat),
    .out_last(out_last),
    .out_data(out_data)
  );

  rmw_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .window_open(window_open),
    .first_seq(oldest),
    .oldest(oldest),
    .retiring(retiring),
    .retiring_due(retiring_due),
    .retiring_seq(retiring_seq),
    .slot_candidate(view_valid[8] && !view_cancel[8] && view_kind[8] == KIND_NEW),
    .slot_seq(view_seq[8]),
    .slot_delayed(view_delayed[8]),
    .slot_missed(slot_missed),
    .slot_codes(choice_codes),
    .slot_bases(choice_bases),
    .slot_state(complete_state),
    .slot_poison(complete_poison),
    .next_commit(next_commit),
    .next_bank(next_bank),
    .next_merged(next_merged),
    .next_blocked(next_blocked),
    .next_hole(next_hole),
    .header_slot(header_slot),
    .header_codes(header_codes),
    .header_bases(header_bases),
    .header_state(header_state),
    .header_poison(header_poison),
    .tile_seq(tile_seq),
    .tile(tile),
    .pack_read(pack_read),
    .pack_seq(pack_seq),
    .pack_bank(pack_bank),
    .pack_group(pack_group),
    .pack_late(pack_late),
    .pack_cancel(pack_cancel),
    .pack_valid(pack_valid),
    .pack_in_group(pack_in_group),
    .pack_compressed(pack_compressed),
    .pack_codes(pack_codes),
    .pack_bases(pack_bases),
    .out_valid(out_valid),
    .out_beat(out_beat),
    .out_last(out_last),
    .out_data(out_data),
    .da_abort(da_abort),
    .da_abort_seq(da_abort_seq),
    .abort_error(abort_error),
    .abort_taken(abort_taken),
    .abort_taken_seq(abort_taken_seq),
    .unsent_after(unsent_after),
    .rollback(rollback),
    .rollback_seq(rollback_seq),
    .sent_first(sent_first),
    .sent_first_slot(sent_first_slot),
    .sent_last(sent_last),
    .sent_last_seq(sent_last_seq),
    .late_next(late_next),
    .dw_valid(dw_valid),
    .dw_data(dw_data),
    .dw_beat(dw_beat),
    .dw_last(dw_last),
    .dw_poison(dw_poison),
    .dw_tile(dw_tile),
    .dw_seq(dw_seq),
    .dw_replay(dw_replay),
    .tu_valid(tu_valid),
    .tu_tile(tu_tile),
    .tu_state(tu_state)
  );

  // Update the tag store with beat 0
  assign tag_write = tu_valid;
  assign tag_write_tile = dw_tile;
  assign tag_write_state = tu_state;

  // Register events to the counters
  reg abort_event;
  reg protocol_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_event <= 1'b0;
      protocol_event <= 1'b0;
    end else begin
      abort_event <= abort_taken;
      protocol_event <= ingress_error || window_error || abort_error || (complete && view_unreadable[10]);
    end
  end

  assign evt_abort = abort_event;
  assign evt_protocol = protocol_event;

endmodule
