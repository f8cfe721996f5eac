// Memory BIST controller

module rmw_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_async,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic        start_pulse,
  output logic        bist_en,
  output logic [7:0]  bist_addr,
  output logic        bist_we,
  output logic        bist_wbit,
  output logic        bist_expect,
  output logic        bist_ce_64x256,
  output logic        bist_ce_256x32,
  output logic        bist_ce_128x64,
  input  logic [16:0] bist_error
);

  // March C- elements
  localparam logic [2:0] ELEMENT_WRITE_ZERO = 3'd0;
  localparam logic [2:0] ELEMENT_UP_ONE = 3'd1;
  localparam logic [2:0] ELEMENT_UP_ZERO = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_ONE = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_ZERO = 3'd4;
  localparam logic [2:0] ELEMENT_READ_ZERO = 3'd5;

  localparam logic [4:0] LEAD_CYCLES = 5'd16;
  localparam logic [2:0] FLUSH_CYCLES = 3'd4;

  logic       start_level;
  logic       start_previous;
  logic       start_delayed;
  logic       busy_q;
  logic       done_q;
  logic       fail_q;

  logic       leading;
  logic [4:0] lead_count;
  logic       issuing;
  logic       flushing;
  logic [2:0] flush_count;

  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;

  logic       two_ops;
  logic       descending;
  logic       stored_one;
  logic       op_read;
  logic       op_value;
  logic       last_address;
  logic       last_op;
  logic [2:0] next_element;

  logic       en_q;
  logic [7:0] addr_q;
  logic       we_q;
  logic       wbit_q;
  logic       read_q;
  logic       ce_64x256_q;
  logic       ce_256x32_q;
  logic       ce_128x64_q;

  logic       compare_q;
  logic       expect_q;
  logic       mask_64x256_q;
  logic       mask_256x32_q;
  logic       mask_128x64_q;

  logic       sample_q;
  logic       sample_64x256_q;
  logic       sample_256x32_q;
  logic       sample_128x64_q;
  logic [16:0] masked_error;

  // Synchronize the start request
  rmw_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_async),
    .q     (start_level)
  );

  // Detect a rising edge while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_level;
    end
  end

  assign start_pulse = start_level & ~start_previous & ~busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
    end else begin
      start_delayed <= start_pulse;
    end
  end

  // Decode the current operation
  assign two_ops = (element >= ELEMENT_UP_ONE) && (element <= ELEMENT_DOWN_ZERO);
  assign descending = (element == ELEMENT_DOWN_ONE) || (element == ELEMENT_DOWN_ZERO);
  assign stored_one = (element == ELEMENT_UP_ZERO) || (element == ELEMENT_DOWN_ZERO);
  assign op_read = (element == ELEMENT_READ_ZERO) || (two_ops && !second_op);
  assign op_value = (two_ops && second_op) ? ~stored_one : stored_one;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_op = last_address && (!two_ops || second_op);
  assign next_element = element + 3'd1;

  // Sequence lead-in, operations and flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      leading <= 1'b0;
      lead_count <= 5'd0;
      issuing <= 1'b0;
      flushing <= 1'b0;
      flush_count <= 3'd0;
      element <= ELEMENT_WRITE_ZERO;
      address <= 8'd0;
      second_op <= 1'b0;
    end else if (start_pulse) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      leading <= 1'b1;
      lead_count <= LEAD_CYCLES - 5'd1;
      element <= ELEMENT_WRITE_ZERO;
      address <= 8'd0;
      second_op <= 1'b0;
    end else if (leading) begin
      lead_count <= lead_count - 5'd1;
      if (lead_count == 5'd0) begin
        leading <= 1'b0;
        issuing <= 1'b1;
      end
    end else if (issuing) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == ELEMENT_READ_ZERO) begin
          address <= 8'd0;
        end else begin
          element <= next_element;
          address <= (next_element == ELEMENT_DOWN_ONE) || (next_element == ELEMENT_DOWN_ZERO) ? 8'd255 : 8'd0;
        end
      end
      if (last_op && (element == ELEMENT_READ_ZERO)) begin
        issuing <= 1'b0;
        flushing <= 1'b1;
        flush_count <= FLUSH_CYCLES - 3'd1;
      end
    end else if (flushing) begin
      flush_count <= flush_count - 3'd1;
      if (flush_count == 3'd0) begin
        flushing <= 1'b0;
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // Register the operation at the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      addr_q <= 8'd0;
      we_q <= 1'b0;
      wbit_q <= 1'b0;
      read_q <= 1'b0;
      ce_64x256_q <= 1'b0;
      ce_256x32_q <= 1'b0;
      ce_128x64_q <= 1'b0;
    end else begin
      en_q <= issuing;
      addr_q <= address;
      we_q <= issuing && !op_read;
      wbit_q <= op_value;
      read_q <= issuing && op_read;
      ce_64x256_q <= issuing && (address[7:6] == 2'd0);
      ce_256x32_q <= issuing;
      ce_128x64_q <= issuing && !address[7];
    end
  end

  // Track reads to the cycle the wrappers compare them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      expect_q <= 1'b0;
      mask_64x256_q <= 1'b0;
      mask_256x32_q <= 1'b0;
      mask_128x64_q <= 1'b0;
    end else begin
      compare_q <= read_q;
      expect_q <= wbit_q;
      mask_64x256_q <= ce_64x256_q;
      mask_256x32_q <= ce_256x32_q;
      mask_128x64_q <= ce_128x64_q;
    end
  end

  // The wrappers register their compare, so a result arrives two cycles
  // after the macro access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_q <= 1'b0;
      sample_64x256_q <= 1'b0;
      sample_256x32_q <= 1'b0;
      sample_128x64_q <= 1'b0;
    end else begin
      sample_q <= compare_q;
      sample_64x256_q <= mask_64x256_q;
      sample_256x32_q <= mask_256x32_q;
      sample_128x64_q <= mask_128x64_q;
    end
  end

  // Mask the results of macro types that were not read
  assign masked_error[11:0] = bist_error[11:0] & {12{sample_64x256_q}};
  assign masked_error[15:12] = bist_error[15:12] & {4{sample_256x32_q}};
  assign masked_error[16] = bist_error[16] & sample_128x64_q;

  // Clear the result one cycle after done falls, so that fail never
  // changes in the same cycle as done for observers in another clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (start_delayed) begin
      fail_q <= 1'b0;
    end else if (sample_q && (masked_error != 17'd0)) begin
      fail_q <= 1'b1;
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;
  assign bist_en = en_q;
  assign bist_addr = addr_q;
  assign bist_we = we_q;
  assign bist_wbit = wbit_q;
  assign bist_expect = expect_q;
  assign bist_ce_64x256 = ce_64x256_q;
  assign bist_ce_256x32 = ce_256x32_q;
  assign bist_ce_128x64 = ce_128x64_q;

endmodule
