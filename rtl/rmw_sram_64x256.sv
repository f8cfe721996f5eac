// SRAM 64x256 with BIST access

module rmw_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_expect,
  output logic         bist_error
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         bist_read_q;
  logic [3:0]   any_one;
  logic [3:0]   all_one;
  logic [3:0]   slice_mismatch;
  logic [3:0]   mismatch_q;

  // Select BIST or functional access
  assign macro_ce = bist_en ? bist_ce : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {256{bist_wbit}} : wdata;

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Mark the cycle that returns BIST read data
  always_ff @(posedge clk) begin
    bist_read_q <= bist_en & bist_ce & ~bist_we;
  end

  // Reduce each 64-bit slice of the read data
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    assign any_one[slice] = |rdata[64*slice +: 64];
    assign all_one[slice] = &rdata[64*slice +: 64];
  end

  // The expected value arrives from the controller across the die, so it
  // selects between the two reductions instead of entering them.
  assign slice_mismatch = bist_expect ? ~all_one : any_one;

  // Register the slice results
  always_ff @(posedge clk) begin
    if (bist_read_q) begin
      mismatch_q <= slice_mismatch;
    end
  end

  assign bist_error = |mismatch_q;

endmodule
