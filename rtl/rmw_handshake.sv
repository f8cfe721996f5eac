// Request and acknowledge transfer between clocks

module rmw_handshake #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_DATA = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] source_data,
  output logic             taken,
  input  logic             target_clk,
  input  logic             target_rst_n,
  input  logic             scan_en,
  output logic [WIDTH-1:0] target_data,
  output logic             loaded
);

  logic             request;
  logic             acknowledge_seen;
  logic             hold_clk;
  logic [WIDTH-1:0] hold;

  logic             request_seen;
  logic             acknowledge;
  logic             capture;
  logic             target_enable;
  logic             target_gated_clk;
  logic [WIDTH-1:0] target_q;
  logic             loaded_q;

  // Source: wait for the acknowledge to fall before a new request.
  // The acknowledge synchronizer resets to 1, so that after a source reset
  // nothing is sent until the target has seen the request fall.
  rmw_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign taken = send & ~request & ~acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (taken) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Hold the data while the request is up
  rmw_clock_gate u_hold_gate (
    .clk         (source_clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= source_data;
  end

  // Target: capture once per request
  rmw_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen & ~acknowledge;

  always_ff @(posedge target_clk) begin
    if (!target_rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Load the target copy
  assign target_enable = capture | ~target_rst_n;

  rmw_clock_gate u_target_gate (
    .clk         (target_clk),
    .enable      (target_enable),
    .test_enable (scan_en),
    .gated_clk   (target_gated_clk)
  );

  always_ff @(posedge target_gated_clk) begin
    if (!target_rst_n) begin
      target_q <= RESET_DATA;
    end else begin
      target_q <= hold;
    end
  end

  always_ff @(posedge target_clk) begin
    if (!target_rst_n) begin
      loaded_q <= 1'b0;
    end else begin
      loaded_q <= capture;
    end
  end

  assign target_data = target_q;
  assign loaded = loaded_q;

endmodule
