// Job table

module rmw_job_table (
  input clk,
  input rst_n,
  input [3:0] retry_limit,

  // job header
  input create,
  input [5:0] create_seq,
  input [12:0] create_tile,
  input [3:0] create_state,
  output window_error,

  // lookups
  input [4:0] classify_slot,
  output classify_found,
  output [5:0] classify_source,
  output classify_blocked,
  input [4:0] state_slot,
  output [3:0] slot_state,
  output [31:0] awaited,
  input [5:0] poison_seq,
  output poison_bit,
  input [5:0] tile_seq,
  output [12:0] seq_tile,
  input [4:0] merged_slot,
  output slot_merged,

  // pass events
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

  // send events
  input sent_first,
  input [4:0] sent_first_slot,
  input sent_last,
  input [5:0] sent_last_seq,
  input retire_hold,
  input abort_taken,
  input [5:0] abort_taken_seq,
  input [5:0] next_unsent,
  input [5:0] next_commit,
  input rollback,
  input [5:0] rollback_seq,

  // results
  output reg reread_valid,
  output reg [5:0] reread_seq,
  output reg poison_event,
  output reg limit_event,
  output resend_event,
  output reg window_open,
  output reg [5:0] oldest,
  output [5:0] oldest_next,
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
  reg found [0:31];
  reg [5:0] source [0:31];
  reg [31:0] zero;
  reg [31:0] late;
  reg [31:0] resend;

  reg [12:0] tile [0:63];
  reg [63:0] eligible;
  reg [63:0] superseded;
  reg [63:0] poison;

  // relative position in the window
  function automatic [5:0] position(input [5:0] seq, input [5:0] base);
    position = seq - base;
  endfunction

  // source lookup over the tile table
  reg lookup_found;
  reg [5:0] lookup_source;

  always_comb begin
    lookup_found = 1'b0;
    lookup_source = 6'd0;
    for (int e = 0; e < 64; e++) begin
      if (eligible[e] && !superseded[e] && tile[e] == create_tile) begin
        lookup_found = 1'b1;
        lookup_source = lookup_source | 6'(e);
      end
    end
  end

  assign window_error = create && window_open && position(create_seq, oldest) >= 6'd32;

  // reads by slot
  assign classify_found = found[classify_slot];
  assign classify_source = source[classify_slot];
  // a source before the window has retired, and its slot may belong to a newer job
  wire classify_retired = position(classify_source, oldest) >= 6'd32;
  assign classify_blocked = !classify_retired && (status[classify_source[4:0]] == FAULT || status[classify_source[4:0]] == DEPENDENT);
  assign slot_state = tag_state[state_slot];
  for (genvar e = 0; e < 32; e++) begin : gen_awaited
    assign awaited[e] = status[e] == FAULT;
  end
  assign poison_bit = poison[poison_seq];
  assign seq_tile = tile[tile_seq];
  assign slot_merged = status[merged_slot] == MERGED;

  // abort and rollback ranges
  wire [5:0] taken_position = position(abort_taken_seq, oldest);
  wire [5:0] unsent_position = position(next_unsent, oldest);
  wire [5:0] commit_position = position(next_commit, oldest);
  wire [5:0] rollback_position = position(rollback_seq, oldest);

  reg [5:0] entry_position [0:31];

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      entry_position[e] = {1'b0, 5'(e) - oldest[4:0]};
    end
  end

  // retirement at the end of the eighth cycle after the last beat, whose event comes one cycle late
  reg [6:0] retire_valid;
  reg [5:0] retire_seq [0:6];
  reg [16:0] hold_valid;
  reg [5:0] hold_seq [0:16];
  wire retire_now = retire_valid[6] && retire_seq[6] == oldest && !retire_hold
                    && !(abort_taken && position(retire_seq[6], oldest) >= taken_position);
  wire [4:0] retire_slot = retire_seq[6][4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 7'd0;
      hold_valid <= 17'd0;
    end else begin
      retire_valid <= {retire_valid[5:0], sent_last};
      for (int k = 0; k < 7; k++) begin
        if (abort_taken && position(k == 0 ? sent_last_seq : retire_seq[k - 1], oldest) >= taken_position) begin
          retire_valid[k] <= 1'b0;
        end
      end
      hold_valid <= {hold_valid[15:0], retire_now};
    end
    retire_seq[0] <= sent_last_seq;
    for (int k = 1; k < 7; k++) begin
      retire_seq[k] <= retire_seq[k - 1];
    end
    hold_seq[0] <= retire_seq[6];
    for (int k = 1; k < 17; k++) begin
      hold_seq[k] <= hold_seq[k - 1];
    end
  end

  // window base
  assign oldest_next = (create && !window_open) ? create_seq : (retire_now ? oldest + 6'd1 : oldest);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      oldest <= 6'd0;
    end else begin
      if (create && !window_open) begin
        window_open <= 1'b1;
        oldest <= create_seq;
      end else if (retire_now) begin
        oldest <= oldest + 6'd1;
      end
    end
  end

  // fault outcome
  wire [4:0] fault_slot = fault_seq[4:0];
  wire retry_left = retries[fault_slot] < retry_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_valid <= 1'b0;
      poison_event <= 1'b0;
      limit_event <= 1'b0;
    end else begin
      reread_valid <= fault && retry_left;
      poison_event <= fault;
      limit_event <= fault && !retry_left;
    end
    reread_seq <= fault_seq;
  end

  // per-job status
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
      for (int e = 0; e < 32; e++) begin
        if (abort_taken && entry_position[e] >= taken_position && entry_position[e] < commit_position) begin
          late[e] <= 1'b1;
        end
        if (abort_taken && entry_position[e] >= taken_position && entry_position[e] < unsent_position) begin
          resend[e] <= 1'b1;
        end
        if (rollback && entry_position[e] >= rollback_position && entry_position[e] < commit_position) begin
          late[e] <= 1'b1;
        end
      end
    end
  end

  assign resend_event = sent_first && resend[sent_first_slot];

  // per-job fields
  always_ff @(posedge clk) begin
    if (create) begin
      retries[create_seq[4:0]] <= 4'd0;
      tag_state[create_seq[4:0]] <= create_state;
      found[create_seq[4:0]] <= lookup_found;
      source[create_seq[4:0]] <= lookup_source;
    end
    if (fault && retry_left) begin
      retries[fault_slot] <= retries[fault_slot] + 4'd1;
    end
  end

  // tile table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 64'd0;
      superseded <= 64'd0;
    end else begin
      if (hold_valid[16]) begin
        eligible[hold_seq[16]] <= 1'b0;
      end
      if (create) begin
        for (int e = 0; e < 64; e++) begin
          if (eligible[e] && tile[e] == create_tile) begin
            superseded[e] <= 1'b1;
          end
        end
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

  // dependent jobs and the readiness of one candidate
  for (genvar e = 0; e < 32; e++) begin : gen_dependent
    assign dependent[e] = status[e] == DEPENDENT;
  end

  wire [5:0] candidate_from = source[candidate_slot];
  wire candidate_retired = position(candidate_from, oldest) >= 6'd32;

  assign candidate_source = candidate_from;
  assign candidate_zero = zero[candidate_slot];
  assign candidate_ready = status[candidate_slot] == DEPENDENT
                           && (zero[candidate_slot] || candidate_retired || status[candidate_from[4:0]] == MERGED);

  // late jobs after this cycle
  reg [31:0] late_after;

  always_comb begin
    late_after = late;
    if (sent_last) begin
      late_after[sent_last_seq[4:0]] = 1'b0;
    end
  end

  assign late_next = |late_after || fault || mark_dependent || slot_missed || abort_taken || rollback;

  // oldest faulted job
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
