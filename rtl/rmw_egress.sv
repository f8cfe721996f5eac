// Egress: send order, pack feed and east ports

module rmw_egress (
  input clk,
  input rst_n,

  // Window
  input window_open,
  input [5:0] first_seq,
  input [5:0] oldest,
  input retiring,
  input retiring_due,
  input [5:0] retiring_seq,

  // In-slot candidate in c8, header from the width choice in c10 to c13
  input slot_candidate,
  input [5:0] slot_seq,
  input slot_delayed,
  output slot_missed,
  input [7:0] slot_codes,
  input [31:0] slot_bases,
  input [3:0] slot_state,
  input slot_poison,

  // Late send of the next job
  output reg [5:0] next_commit,
  input next_bank,
  input next_merged,
  input next_blocked,
  input next_hole,

  // Header table and tile for a late send
  output [4:0] header_slot,
  input [7:0] header_codes,
  input [31:0] header_bases,
  input [3:0] header_state,
  input header_poison,
  output [5:0] tile_seq,
  input [12:0] tile,

  // Merge-buffer reads, group g in P+g
  output pack_read,
  output [5:0] pack_seq,
  output pack_bank,
  output [1:0] pack_group,
  output pack_late,
  input pack_cancel,

  // Pack unit, group g in P+1+g, beat 0 out in P+7
  output reg pack_valid,
  output reg [1:0] pack_in_group,
  output pack_compressed,
  output [7:0] pack_codes,
  output [31:0] pack_bases,
  input out_valid,
  input [1:0] out_beat,
  input out_last,
  input [511:0] out_data,

  // Abort
  input da_abort,
  input [5:0] da_abort_seq,
  output abort_error,
  output abort_taken,
  output [5:0] abort_taken_seq,
  output [5:0] unsent_after,
  output rollback,
  output [5:0] rollback_seq,

  // Send events a cycle after the port cycle
  output reg sent_first,
  output reg [4:0] sent_first_slot,
  output reg sent_last,
  output reg [5:0] sent_last_seq,

  // Late writes
  input late_next,

  // East ports
  output dw_valid,
  output [511:0] dw_data,
  output [1:0] dw_beat,
  output dw_last,
  output reg dw_poison,
  output reg [12:0] dw_tile,
  output reg [5:0] dw_seq,
  output dw_replay,
  output tu_valid,
  output [12:0] tu_tile,
  output reg [3:0] tu_state
);

  reg started;
  reg [5:0] next_unsent;
  wire first_now = tu_valid;

  // Place a sequence number in the window
  function automatic [5:0] position(input [5:0] seq, input [5:0] base);
    position = seq - base;
  endfunction

  wire abort_seen;

  // Check an abort against the sent mask in the port cycle. It is judged against the abort
  // before it in the next cycle, which is also the cycle of its actions.
  reg [63:0] sent_mask;
  reg retired_last;
  reg [5:0] retired_seq;
  reg abort_candidate;
  reg abort_in;
  reg [5:0] abort_in_seq;
  reg taken_last;
  reg [5:0] taken_last_seq;

  // The mask is one retirement behind, so the job retiring now and the one retired last cycle are excluded.
  // The exclusions are applied to the mask ahead of the port, which then only selects one bit.
  reg [63:0] abort_open;

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      abort_open[e] = sent_mask[e] && !(retiring_due && 6'(e) == retiring_seq) && !(retired_last && 6'(e) == retired_seq);
    end
  end

  assign abort_seen = da_abort && abort_open[da_abort_seq];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_last <= 1'b0;
      abort_candidate <= 1'b0;
      abort_in <= 1'b0;
      taken_last <= 1'b0;
    end else begin
      retired_last <= retiring;
      abort_candidate <= abort_seen;
      abort_in <= da_abort;
      taken_last <= abort_taken;
    end
    retired_seq <= retiring_seq;
    abort_in_seq <= da_abort_seq;
    taken_last_seq <= abort_in_seq;
  end

  wire [5:0] taken_position = position(abort_taken_seq, oldest);

  // Ignore an abort naming a job that the abort before it returned to unsent
  assign abort_taken = abort_candidate && !(taken_last && position(abort_in_seq, oldest) >= position(taken_last_seq, oldest));
  assign abort_taken_seq = abort_in_seq;
  assign abort_error = abort_in && !abort_taken;

  // Describe sends from commit until beat 0 leaves
  reg [3:0] entry_killed;
  reg [5:0] entry_seq [0:3];
  reg [12:0] entry_tile [0:3];
  reg [3:0] entry_state [0:3];
  reg entry_poison [0:3];
  reg entry_pending [0:3];
  reg [1:0] entry_next;

  // Follow the read phase of the pass being fed
  reg read_valid;
  reg [1:0] read_group;
  reg [5:0] read_seq;
  reg read_bank;
  reg read_late;
  reg read_stopped;
  reg [1:0] read_entry;
  reg [2:0] since_commit;

  wire pack_free = since_commit >= 3'd3;
  wire cancel_now = read_valid && pack_cancel;
  wire hold_commit = abort_taken || cancel_now || !started;

  wire slot_commit = slot_candidate && !slot_delayed && slot_seq == next_commit && pack_free && !hold_commit;
  assign slot_missed = slot_candidate && !slot_commit;
  // The next job's merged state is looked up a cycle ahead, so a send waits a cycle after the pointer moves.
  reg next_ready;
  reg pointer_moved;

  wire late_commit = !slot_candidate && next_ready && !pointer_moved && !next_blocked && pack_free && !hold_commit;
  wire commit = slot_commit || late_commit;
  // Step over a number that has no job and never will, one number a cycle
  wire skip_hole = next_hole && started && !commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ready <= 1'b0;
      pointer_moved <= 1'b0;
    end else begin
      next_ready <= next_merged;
      pointer_moved <= commit || skip_hole || cancel_now || abort_taken;
    end
  end


  // Kill sends before their beat 0
  reg [3:0] kill_now;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      kill_now[e] = entry_pending[e] && abort_taken && position(entry_seq[e], oldest) >= taken_position;
    end
    if (cancel_now) begin
      kill_now[read_entry] = 1'b1;
    end
  end

  assign rollback = cancel_now && !abort_taken;
  assign rollback_seq = read_seq;

  // Move the send pointers
  reg [5:0] commit_next;
  reg [5:0] unsent_next;

  always_comb begin
    commit_next = next_commit;
    unsent_next = next_unsent;
    if (!started) begin
      commit_next = first_seq;
      unsent_next = first_seq;
    end
    if (commit || skip_hole) begin
      commit_next = next_commit + 6'd1;
    end
    if (first_now) begin
      unsent_next = dw_seq + 6'd1;
    end
    if (cancel_now) begin
      commit_next = read_seq;
    end
    if (abort_taken) begin
      commit_next = abort_taken_seq;
      unsent_next = abort_taken_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      next_commit <= 6'd0;
      next_unsent <= 6'd0;
      sent_mask <= 64'd0;
    end else begin
      started <= started || window_open;
      next_commit <= commit_next;
      next_unsent <= unsent_next;
      for (int e = 0; e < 64; e++) begin
        sent_mask[e] <= (started || window_open) && position(6'(e), oldest) < position(unsent_next, oldest);
      end
    end
  end

  assign unsent_after = first_now ? dw_seq + 6'd1 : next_unsent;

  // Step the read phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_stopped <= 1'b0;
      since_commit <= 3'd7;
    end else begin
      if (commit) begin
        since_commit <= 3'd0;
      end else if (since_commit != 3'd7) begin
        since_commit <= since_commit + 3'd1;
      end
      if (commit) begin
        read_valid <= 1'b1;
        read_stopped <= 1'b0;
      end else if (read_valid) begin
        read_valid <= read_group != 2'd3;
        if (kill_now[read_entry]) begin
          read_stopped <= 1'b1;
        end
      end
    end
    if (commit) begin
      read_group <= 2'd0;
      read_seq <= next_commit;
      read_bank <= next_bank;
      read_late <= !slot_commit;
      read_entry <= entry_next;
    end else if (read_valid) begin
      read_group <= read_group + 2'd1;
    end
  end

  // Both jobs are in the window of 32, so the sign of their difference orders them without the window base.
  wire read_aborted = abort_taken && position(read_seq, abort_taken_seq) < 6'd32;
  assign pack_read = read_valid && !read_stopped && !read_aborted;
  assign pack_seq = read_seq;
  assign pack_bank = read_bank;
  assign pack_group = read_group;
  assign pack_late = read_late;

  // Feed the pack one cycle behind the reads
  reg feed_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= read_valid;
    end
    pack_in_group <= read_group;
    feed_late <= read_late;
  end

  // Read the header of a late send in P
  reg [7:0] codes_held;
  reg [31:0] bases_held;
  reg [3:0] state_held;
  reg header_poison_held;
  wire header_load = read_valid && read_group == 2'd0;
  wire fields_load = read_valid && read_group == 2'd1;

  assign header_slot = read_seq[4:0];
  assign tile_seq = read_seq;

  always_ff @(posedge clk) begin
    if (header_load) begin
      codes_held <= header_codes;
      bases_held <= header_bases;
      state_held <= header_state;
      header_poison_held <= header_poison;
    end
  end

  // An in-slot header is valid in P+1 only, so its state is held for P+2 to P+4.
  reg [3:0] slot_state_held;

  always_ff @(posedge clk) begin
    if (fields_load) begin
      slot_state_held <= slot_state;
    end
  end

  wire [3:0] feed_state = feed_late ? state_held : (fields_load ? slot_state : slot_state_held);
  assign pack_codes = feed_late ? codes_held : slot_codes;
  assign pack_bases = feed_late ? bases_held : slot_bases;
  assign pack_compressed = feed_state >= 4'd1 && feed_state <= 4'd4;

  // Complete the descriptor in P+1
  reg [6:0] pass_delay;
  reg [1:0] pass_entry [0:6];
  wire side_load = pass_delay[6];
  wire [1:0] side_entry = pass_entry[6];
  reg side_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_next <= 2'd0;
      entry_killed <= 4'd0;
      for (int e = 0; e < 4; e++) begin
        entry_pending[e] <= 1'b0;
      end
    end else begin
      entry_killed <= entry_killed | kill_now;
      if (commit) begin
        entry_next <= entry_next + 2'd1;
        entry_killed[entry_next] <= 1'b0;
        entry_pending[entry_next] <= 1'b1;
      end
      if (side_load) begin
        entry_pending[side_entry] <= 1'b0;
      end
    end
    if (commit) begin
      entry_seq[entry_next] <= next_commit;
    end
    if (fields_load) begin
      entry_tile[read_entry] <= tile;
      entry_state[read_entry] <= feed_late ? state_held : slot_state;
      entry_poison[read_entry] <= feed_late ? header_poison_held : slot_poison;
    end
  end


  // Raise dw_replay in the cycle after a late job or an accepted abort.
  // It is an OR of two registers, so the abort seen at the port does not pass the late-job logic first.
  reg replay_late;

  assign dw_replay = replay_late || abort_candidate;

  // Change the port fields with the pack output register, in P+6

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_delay <= 7'd0;
      side_enable <= 1'b0;
      dw_poison <= 1'b0;
      dw_tile <= 13'd0;
      dw_seq <= 6'd0;
      tu_state <= 4'd0;
      replay_late <= 1'b0;
    end else begin
      pass_delay <= {pass_delay[5:0], commit};
      replay_late <= late_next;
      if (side_load) begin
        side_enable <= !entry_killed[side_entry] && !kill_now[side_entry];
        dw_poison <= entry_poison[side_entry];
        dw_tile <= entry_tile[side_entry];
        dw_seq <= entry_seq[side_entry];
        tu_state <= entry_state[side_entry];
      end
    end
    pass_entry[0] <= entry_next;
    for (int k = 1; k < 7; k++) begin
      pass_entry[k] <= pass_entry[k - 1];
    end
  end

  // Drive the east ports from the pack output register
  assign dw_valid = out_valid && side_enable;
  assign dw_data = out_data;
  assign dw_beat = out_beat;
  assign dw_last = out_last;
  assign tu_valid = dw_valid && out_beat == 2'd0;
  assign tu_tile = dw_tile;

  // A send that an abort returned to unsent still completes, but its last beat does not count.
  reg side_aborted;
  wire side_abort_now = abort_taken && position(dw_seq, oldest) >= taken_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_aborted <= 1'b0;
    end else if (side_load) begin
      side_aborted <= 1'b0;
    end else if (side_abort_now) begin
      side_aborted <= 1'b1;
    end
  end

  // Register send events for the job table
  wire last_now = dw_valid && out_last && !side_aborted && !side_abort_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_first <= 1'b0;
      sent_last <= 1'b0;
    end else begin
      sent_first <= first_now;
      sent_last <= last_now;
    end
    sent_first_slot <= dw_seq[4:0];
    sent_last_seq <= dw_seq;
  end

endmodule
