// Replay engine: merges from the journal

module rmw_replay (
  input clk,
  input rst_n,

  // Job state
  input [5:0] oldest,
  input [31:0] dependent,
  output reg [4:0] candidate_slot,
  input candidate_ready,
  input [5:0] candidate_source,
  input candidate_zero,

  // Merge slot
  input pipeline_empty,
  input ingress_quiet,
  input beat_seen,
  input fill_busy,

  // Pass start in c1
  output reg launch_valid,
  output reg [5:0] launch_seq,
  output reg [5:0] launch_source,
  output reg launch_zero,

  // Replay count
  input resend_event,
  input journal_complete,
  output evt_replay,

  // Status
  input fault_pending,
  input journal_busy,
  input resend_pending,
  output reg [1:0] replay_state
);

  // Find the oldest dependent job in a registered copy and check it in the next cycle
  reg [31:0] dependent_held;
  reg found;
  reg [4:0] offset;
  reg candidate_valid;

  always_comb begin
    found = 1'b0;
    offset = 5'd0;
    for (int k = 31; k >= 0; k--) begin
      if (dependent_held[5'(oldest[4:0] + 5'(k))]) begin
        found = 1'b1;
        offset = 5'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dependent_held <= 32'd0;
      candidate_valid <= 1'b0;
    end else begin
      dependent_held <= dependent;
      candidate_valid <= found;
    end
    candidate_slot <= oldest[4:0] + offset;
  end

  wire start = candidate_valid && candidate_ready && pipeline_empty && ingress_quiet && !beat_seen && !fill_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= start;
    end
    launch_seq <= oldest + {1'b0, candidate_slot - oldest[4:0]};
    launch_source <= candidate_source;
    launch_zero <= candidate_zero;
  end

  // Send one replay event per cycle
  reg [1:0] pending;
  wire [1:0] arriving = 2'(resend_event) + 2'(journal_complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'd0;
    end else begin
      pending <= pending + arriving - 2'(pending != 2'd0);
    end
  end

  assign evt_replay = pending != 2'd0;

  // Report the replay state
  always_comb begin
    if (fault_pending) begin
      replay_state = 2'd1;
    end else if (dependent != 32'd0 || journal_busy) begin
      replay_state = 2'd2;
    end else if (resend_pending) begin
      replay_state = 2'd3;
    end else begin
      replay_state = 2'd0;
    end
  end

endmodule
