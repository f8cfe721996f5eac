// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 32;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 32'b0110_1001_0011_1100_0101_1010_1111_0000;

  // Ports of mauve_rmw
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic wr_valid = 1'b0;
  logic [511:0] wr_data = '0;
  logic [63:0] wr_be = '0;
  logic [12:0] wr_tile = '0;
  logic [5:0] wr_seq = '0;
  logic rr_valid = 1'b0;
  logic [511:0] rr_data = '0;
  logic rr_poison = 1'b0;
  logic [5:0] rr_seq = '0;
  logic rmw_ready;
  logic rmw_reread_valid;
  logic [5:0] rmw_reread_seq;
  logic dw_valid;
  logic [511:0] dw_data;
  logic [1:0] dw_beat;
  logic dw_last;
  logic dw_poison;
  logic [12:0] dw_tile;
  logic [5:0] dw_seq;
  logic dw_replay;
  logic tu_valid;
  logic [12:0] tu_tile;
  logic [3:0] tu_state;
  logic da_abort = 1'b0;
  logic [5:0] da_abort_seq = '0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  mauve_rmw dut (.*);

  // Both clocks at the 100 MHz shift rate
  always #5 begin
    clk = ~clk;
    hclk = ~hclk;
  end

  // Pattern bit of a chain at a shift edge
  function automatic logic pattern_bit(int chain, int edge_index);
    return PATTERN[(edge_index + 5 * chain) % PATTERN_BITS];
  endfunction

  int longest;
  int checked;
  int mismatches;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    $display("scan: %0d chains, longest %0d flip-flops, shifting %0d cycles", CHAIN_COUNT, longest,
             longest + 2 * PATTERN_BITS);
    checked = 0;
    mismatches = 0;

    // Shift, then compare each chain output with what went in its length earlier
    for (int edge_index = 0; edge_index < longest + 2 * PATTERN_BITS; edge_index++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_index);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (edge_index >= CHAIN_LENGTH[chain] - 1) begin
          expected = pattern_bit(chain, edge_index - CHAIN_LENGTH[chain] + 1) ^ CHAIN_INVERTED[chain];
          checked++;
          if (scan_out[CHAIN_OUTPUT[chain]] !== expected) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("scan: chain %0d cycle %0d: scan_out[%0d] is %b, expected %b", chain, edge_index,
                       CHAIN_OUTPUT[chain], scan_out[CHAIN_OUTPUT[chain]], expected);
            end
          end
        end
      end
    end

    if (mismatches == 0) begin
      $display("scan: PASS %0d chains, %0d bits compared at scan_out", CHAIN_COUNT, checked);
      $finish;
    end else begin
      $display("scan: FAIL %0d of %0d bits wrong at scan_out", mismatches, checked);
      $fatal(1, "scan shift mismatch");
    end
  end

endmodule
