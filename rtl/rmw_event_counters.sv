// Core event counters and status snapshot

module rmw_event_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         evt_poison,
  input  logic         evt_abort,
  input  logic         evt_replay,
  input  logic         evt_protocol,
  input  logic         evt_poison_limit,
  input  logic [5:0]   stat_oldest_seq,
  input  logic         stat_fault_pending,
  input  logic [1:0]   stat_replay_state,
  input  logic         taken,
  input  logic         clear,
  output logic [138:0] snapshot
);

  logic [3:0]  event_q;
  logic        poison_limit_q;
  logic [5:0]  oldest_seq_q;
  logic        fault_pending_q;
  logic [1:0]  replay_state_q;
  logic [31:0] count [4];
  logic        poison_limit_seen;
  logic        protocol_seen;

  // Register events and status at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 4'd0;
      poison_limit_q <= 1'b0;
      oldest_seq_q <= 6'd0;
      fault_pending_q <= 1'b0;
      replay_state_q <= 2'd0;
    end else begin
      event_q <= {evt_protocol, evt_replay, evt_abort, evt_poison};
      poison_limit_q <= evt_poison_limit;
      oldest_seq_q <= stat_oldest_seq;
      fault_pending_q <= stat_fault_pending;
      replay_state_q <= stat_replay_state;
    end
  end

  // Count with saturation. An event in the clearing cycle counts after the clear.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (!rst_n) begin
        count[index] <= 32'd0;
      end else if (clear) begin
        count[index] <= {31'd0, event_q[index]};
      end else if (event_q[index] && (count[index] != 32'hFFFF_FFFF)) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

  // Keep sticky events until a snapshot takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_limit_seen <= 1'b0;
      protocol_seen <= 1'b0;
    end else if (taken) begin
      poison_limit_seen <= poison_limit_q;
      protocol_seen <= event_q[3];
    end else begin
      poison_limit_seen <= poison_limit_seen | poison_limit_q;
      protocol_seen <= protocol_seen | event_q[3];
    end
  end

  assign snapshot = {protocol_seen, poison_limit_seen, replay_state_q, fault_pending_q, oldest_seq_q,
                     count[3], count[2], count[1], count[0]};

endmodule
