// Counter clear command

module rmw_clear_control (
  input  logic hclk,
  input  logic hresetn,
  input  logic clear_command,
  output logic clear_outstanding,
  input  logic clk,
  input  logic rst_n,
  input  logic snapshot_taken,
  output logic clear_counters
);

  logic pending;
  logic request;
  logic acknowledge_seen;
  logic issue;
  logic complete;

  logic request_seen;
  logic apply;
  logic waiting;
  logic first_taken;
  logic done;
  logic acknowledge;

  // Fabric side: one request per pending command
  rmw_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign issue = pending & ~request & ~acknowledge_seen;
  assign complete = request & acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b0;
    end else if (clear_command) begin
      pending <= 1'b1;
    end else if (issue) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  assign clear_outstanding = pending | request;

  // Core side: clear once per request
  rmw_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign apply = request_seen & ~waiting & ~acknowledge;

  // Acknowledge only after a snapshot taken after the clear has reached the
  // fabric. The mirror takes its next snapshot only once the fabric has loaded
  // the previous one, so the second snapshot after the clear marks that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_taken <= 1'b0;
    end else if (apply) begin
      first_taken <= 1'b0;
    end else if (waiting && snapshot_taken) begin
      first_taken <= 1'b1;
    end
  end

  assign done = waiting & snapshot_taken & first_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (apply) begin
      waiting <= 1'b1;
    end else if (done || !request_seen) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (done && request_seen) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  assign clear_counters = apply;

endmodule
