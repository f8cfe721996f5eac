// Job table

module rmw_job_table (
  input clk,
  input rst_n,
  input [3:0] retry_limit,

  // Tile of write beat 0 in its port cycle
  input [12:0] probe_tile,

  // Job header
  input create,
  input [5:0] create_seq,
  input [12:0] create_tile,
  input [3:0] create_state,
  output window_error,

  // Lookups
  output create_found,
  output [5:0] create_source,
  input [5:0] classify_source,
  output classify_blocked,
  output [127:0] states,
  output [31:0] awaited,
  input [5:0] poison_seq,
  output poison_bit,
  input [5:0] tile_seq,
  output [12:0] seq_tile,
  input [4:0] merged_slot,
  output slot_merged,
  output slot_hole,

  // Pass events
  input mark_dependent,
  input [4:0] mark_slot,
  input fault,
  input [5:0] fault_seq,
  input resent_start,
  input [4:0] resent_slot,
  input journal_commit,
  input [4:0] journal_slot,
  input complete,
  input [5:0] complete_seq,
  input complete_poison,
  input slot_missed,
  input [4:0] slot_missed_slot,
  input rerequest,
  input [5:0] rerequest_seq,

  // Send events
  input sent_first,
  input [4:0] sent_first_slot,
  input sent_last,
  input [5:0] sent_last_seq,
  input abort_taken,
  input [5:0] abort_taken_seq,
  input [5:0] next_unsent,
  input [5:0] next_commit,
  input rollback,
  input [5:0] rollback_seq,

  // Results
  output reg reread_valid,
  output reg [5:0] reread_seq,
  output reg poison_event,
  output reg limit_event,
  output resend_event,
  output reg window_open,
  output reg [5:0] oldest,
  output retiring,
  output retiring_due,
  output [5:0] retiring_seq,
  output [31:0] dependent,
  input [4:0] candidate_slot,
  output candidate_ready,
  output [5:0] candidate_source,
  output candidate_zero,
  output late_next,
  output fault_pending,
  output [5:0] oldest_faulted,
  output resend_pending
);

  localparam IDLE = 3'd0;
  localparam MERGE = 3'd1;
  localparam FAULT = 3'd2;
  localparam DEPENDENT = 3'd3;
  localparam MERGED = 3'd4;

  reg [2:0] status [0:31];
  reg [3:0] retries [0:31];
  reg [3:0] tag_state [0:31];
  reg [5:0] source [0:31];
  reg [31:0] zero;
  reg [31:0] late;
  reg [31:0] resend;

  reg [12:0] tile [0:63];
  reg [63:0] eligible;
  reg [63:0] superseded;
  reg [63:0] poison;

  // Place a sequence number in the window
  function automatic [5:0] position(input [5:0] seq, input [5:0] base);
    position = seq - base;
  endfunction

  // Register the tile of write beat 0 at the port
  reg [12:0] probe_tile_held;

  always_ff @(posedge clk) begin
    probe_tile_held <= probe_tile;
  end

  // Look up the source in the tile table in the ingress cycle of write beat 0.
  // The hold line clears an entry one cycle after the port rule would, so the lookup sees the table of the port cycle.
  reg [63:0] probe_match;
  reg lookup_found;
  reg [5:0] lookup_source;

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      probe_match[e] = eligible[e] && !superseded[e] && tile[e] == probe_tile_held;
    end
  end

  always_comb begin
    lookup_found = 1'b0;
    lookup_source = 6'd0;
    for (int e = 0; e < 64; e++) begin
      if (probe_match[e]) begin
        lookup_found = 1'b1;
        lookup_source = lookup_source | 6'(e);
      end
    end
  end

  assign window_error = create && window_open && position(create_seq, oldest) >= 6'd32;

  // Read by slot
  assign create_found = lookup_found;
  assign create_source = lookup_source;
  // A source before the window has retired, and its slot may belong to a newer job.
  wire classify_retired = position(classify_source, oldest) >= 6'd32;
  assign classify_blocked = !classify_retired && (status[classify_source[4:0]] == FAULT || status[classify_source[4:0]] == DEPENDENT);
  for (genvar e = 0; e < 32; e++) begin : gen_state
    assign states[4 * e +: 4] = tag_state[e];
  end
  for (genvar e = 0; e < 32; e++) begin : gen_awaited
    assign awaited[e] = status[e] == FAULT;
  end
  assign poison_bit = poison[poison_seq];
  assign seq_tile = tile[tile_seq];
  assign slot_merged = status[merged_slot] == MERGED;

  // A number with no job ahead of the newest job belongs to a job cut before its write beat 0, to a dropped
  // lone return or to a number that a sequence error skipped; its job never comes. The window and egress step
  // over it, however many such numbers stand in a row.
  reg [5:0] create_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      create_next <= 6'd0;
    end else if (create) begin
      create_next <= create_seq + 6'd1;
    end
  end

  assign slot_hole = status[merged_slot] == IDLE && position(next_commit, oldest) < position(create_next, oldest);
  wire oldest_hole = window_open && status[oldest[4:0]] == IDLE && oldest != create_next;

  // Find the abort and rollback ranges
  wire [5:0] taken_position = position(abort_taken_seq, oldest);
  // Mark jobs whose send an abort discarded, one cycle after the abort
  reg resend_mark;
  reg [5:0] resend_from;
  reg [5:0] resend_to;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_mark <= 1'b0;
    end else begin
      resend_mark <= abort_taken;
    end
    resend_from <= abort_taken_seq;
    resend_to <= next_unsent;
  end

  wire [5:0] mark_from = position(resend_from, oldest);
  wire [5:0] mark_to = position(resend_to, oldest);
  wire [5:0] commit_position = position(next_commit, oldest);
  wire [5:0] rollback_position = position(rollback_seq, oldest);

  reg [5:0] entry_position [0:31];

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      entry_position[e] = {1'b0, 5'(e) - oldest[4:0]};
    end
  end

  // Retire jobs. The last-beat event comes one cycle late, the job is due at the end of t+8
  // and leaves the window at the end of t+9 unless the abort taken then covers it.
  // Sends and retirements are in order, so numbers between the head and a due job have no job: the window
  // base moves past them with the job.
  reg [6:0] retire_valid;
  reg [5:0] retire_seq [0:6];
  reg retire_pending;
  reg [5:0] retire_pending_seq;
  reg [15:0] hold_valid;
  reg [5:0] hold_seq [0:15];
  wire [5:0] retire_head = retire_pending ? retire_pending_seq + 6'd1 : oldest;
  wire retire_due = retire_valid[6] && position(retire_seq[6], retire_head) < position(create_next, retire_head)
                    && !(abort_taken && position(retire_seq[6], oldest) >= taken_position);
  wire retire_now = retire_pending && !(abort_taken && abort_taken_seq == retire_pending_seq);
  wire [4:0] retire_slot = retire_pending_seq[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 7'd0;
      retire_pending <= 1'b0;
      hold_valid <= 16'd0;
    end else begin
      retire_valid <= {retire_valid[5:0], sent_last};
      for (int k = 0; k < 7; k++) begin
        if (abort_taken && position(k == 0 ? sent_last_seq : retire_seq[k - 1], oldest) >= taken_position) begin
          retire_valid[k] <= 1'b0;
        end
      end
      retire_pending <= retire_due;
      hold_valid <= {hold_valid[14:0], retire_now};
    end
    retire_pending_seq <= retire_seq[6];
    retire_seq[0] <= sent_last_seq;
    for (int k = 1; k < 7; k++) begin
      retire_seq[k] <= retire_seq[k - 1];
    end
    hold_seq[0] <= retire_pending_seq;
    for (int k = 1; k < 16; k++) begin
      hold_seq[k] <= hold_seq[k - 1];
    end
  end

  assign retiring = retire_now;
  assign retiring_due = retire_pending;
  assign retiring_seq = retire_pending_seq;

  // Move the window base

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      oldest <= 6'd0;
    end else begin
      if (create && !window_open) begin
        window_open <= 1'b1;
        oldest <= create_seq;
      end else if (retire_now) begin
        oldest <= retire_pending_seq + 6'd1;
      end else if (oldest_hole) begin
        oldest <= oldest + 6'd1;
      end
    end
  end

  // Re-read or complete a faulted job. A request again for a re-sent return that was kept out waits a cycle
  // behind a fault's request.
  wire [4:0] fault_slot = fault_seq[4:0];
  wire retry_left = retries[fault_slot] < retry_limit;
  wire request_new = fault && retry_left;
  reg request_again;
  reg [5:0] request_again_seq;
  wire rerequest_wanted = rerequest && status[rerequest_seq[4:0]] == FAULT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_valid <= 1'b0;
      poison_event <= 1'b0;
      limit_event <= 1'b0;
      request_again <= 1'b0;
    end else begin
      reread_valid <= request_new || request_again || rerequest_wanted;
      poison_event <= fault;
      limit_event <= fault && !retry_left;
      request_again <= request_new && (request_again || rerequest_wanted);
    end
    reread_seq <= request_new ? fault_seq : (request_again ? request_again_seq : rerequest_seq);
    if (!request_again || request_new) begin
      request_again_seq <= request_again ? request_again_seq : rerequest_seq;
    end
  end

  // Update the per-job status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 32; e++) begin
        status[e] <= IDLE;
      end
      zero <= 32'd0;
      late <= 32'd0;
      resend <= 32'd0;
    end else begin
      if (create) begin
        status[create_seq[4:0]] <= MERGE;
        zero[create_seq[4:0]] <= 1'b0;
        late[create_seq[4:0]] <= 1'b0;
        resend[create_seq[4:0]] <= 1'b0;
      end
      if (mark_dependent) begin
        status[mark_slot] <= DEPENDENT;
        late[mark_slot] <= 1'b1;
      end
      if (resent_start) begin
        status[resent_slot] <= MERGE;
      end
      if (fault) begin
        status[fault_slot] <= retry_left ? FAULT : DEPENDENT;
        zero[fault_slot] <= !retry_left;
        late[fault_slot] <= 1'b1;
      end
      if (journal_commit) begin
        status[journal_slot] <= MERGE;
      end
      if (complete) begin
        status[complete_seq[4:0]] <= MERGED;
      end
      if (slot_missed) begin
        late[slot_missed_slot] <= 1'b1;
      end
      if (sent_first) begin
        resend[sent_first_slot] <= 1'b0;
      end
      if (sent_last) begin
        late[sent_last_seq[4:0]] <= 1'b0;
      end
      if (retire_now) begin
        status[retire_slot] <= IDLE;
        late[retire_slot] <= 1'b0;
      end
      // Mark only numbers that have a job. A number without one is stepped over and never sent or retired,
      // so its mark would stay until the slot is taken again.
      for (int e = 0; e < 32; e++) begin
        if (abort_taken && status[e] != IDLE && entry_position[e] >= taken_position && entry_position[e] < commit_position) begin
          late[e] <= 1'b1;
        end
        if (resend_mark && status[e] != IDLE && entry_position[e] >= mark_from && entry_position[e] < mark_to) begin
          resend[e] <= 1'b1;
        end
        if (rollback && status[e] != IDLE && entry_position[e] >= rollback_position && entry_position[e] < commit_position) begin
          late[e] <= 1'b1;
        end
      end
    end
  end

  assign resend_event = sent_first && resend[sent_first_slot];

  // Store per-job fields
  always_ff @(posedge clk) begin
    if (create) begin
      retries[create_seq[4:0]] <= 4'd0;
      tag_state[create_seq[4:0]] <= create_state;
      source[create_seq[4:0]] <= lookup_source;
    end
    if (fault && retry_left) begin
      retries[fault_slot] <= retries[fault_slot] + 4'd1;
    end
  end

  // Fill the tile table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 64'd0;
      superseded <= 64'd0;
    end else begin
      if (hold_valid[15]) begin
        eligible[hold_seq[15]] <= 1'b0;
      end
      if (create) begin
        superseded <= superseded | probe_match;
        eligible[create_seq] <= 1'b1;
        superseded[create_seq] <= 1'b0;
      end
    end
    if (create) begin
      tile[create_seq] <= create_tile;
    end
    if (create) begin
      poison[create_seq] <= 1'b0;
    end
    if (complete) begin
      poison[complete_seq] <= complete_poison;
    end
  end

  // Report dependent jobs and the readiness of one candidate
  for (genvar e = 0; e < 32; e++) begin : gen_dependent
    assign dependent[e] = status[e] == DEPENDENT;
  end

  wire [5:0] candidate_from = source[candidate_slot];
  wire candidate_retired = position(candidate_from, oldest) >= 6'd32;

  assign candidate_source = candidate_from;
  assign candidate_zero = zero[candidate_slot];
  assign candidate_ready = status[candidate_slot] == DEPENDENT
                           && (zero[candidate_slot] || candidate_retired || status[candidate_from[4:0]] == MERGED);

  // Count late jobs after this cycle
  reg [31:0] late_after;

  always_comb begin
    late_after = late;
    if (sent_last) begin
      late_after[sent_last_seq[4:0]] = 1'b0;
    end
  end

  assign late_next = |late_after || fault || mark_dependent || slot_missed || abort_taken || rollback;

  // Find the oldest faulted job
  reg [31:0] faulted;
  reg faulted_any;
  reg [5:0] faulted_first;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      faulted[e] = status[e] == FAULT;
    end
    faulted_any = 1'b0;
    faulted_first = oldest;
    for (int k = 31; k >= 0; k--) begin
      if (faulted[5'(oldest[4:0] + 5'(k))]) begin
        faulted_any = 1'b1;
        faulted_first = oldest + 6'(k);
      end
    end
  end

  assign fault_pending = faulted_any;
  assign oldest_faulted = faulted_first;
  assign resend_pending = |resend;

endmodule
