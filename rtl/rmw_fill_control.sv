// Tag fill command and TAG_VALID

module rmw_fill_control (
  input  logic hclk,
  input  logic hresetn,
  input  logic fill_command,
  input  logic bist_busy_seen,
  output logic tag_valid,
  output logic fill_outstanding,
  input  logic clk,
  input  logic rst_n,
  input  logic bist_busy,
  input  logic bist_start_pulse,
  input  logic fill_done,
  output logic fill_start,
  output logic fill_active
);

  logic pending;
  logic request;
  logic acknowledge_seen;
  logic issue;
  logic complete;
  logic tag_valid_q;

  logic request_seen;
  logic running;
  logic run_spoiled;
  logic acknowledge;
  logic start;
  logic fill_start_q;
  logic bist_starting;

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
    end else if (fill_command) begin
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

  // Set on a completed fill, clear while BIST runs
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      tag_valid_q <= 1'b0;
    end else if (bist_busy_seen) begin
      tag_valid_q <= 1'b0;
    end else if (complete) begin
      tag_valid_q <= 1'b1;
    end
  end

  assign tag_valid = tag_valid_q;
  assign fill_outstanding = pending | request;

  // Core side: start a fill when no BIST runs
  rmw_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign bist_starting = bist_busy | bist_start_pulse;
  assign start = request_seen & ~running & ~acknowledge & ~bist_starting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start_q <= 1'b0;
    end else begin
      fill_start_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (fill_done) begin
      running <= 1'b0;
    end
  end

  // A fill overlapped by BIST ends without an acknowledge and starts
  // again after BIST, because BIST may have overwritten the tag store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_spoiled <= 1'b0;
    end else if (start) begin
      run_spoiled <= 1'b0;
    end else if (running && bist_starting) begin
      run_spoiled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (running && fill_done && !run_spoiled && !bist_starting) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  assign fill_start = fill_start_q;
  assign fill_active = start | running;

endmodule
