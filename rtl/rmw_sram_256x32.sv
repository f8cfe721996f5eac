// SRAM 256x32 with BIST access

module rmw_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_expect,
  output logic        bist_error
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic        bist_read_q;
  logic        any_one;
  logic        all_one;
  logic        mismatch;
  logic        mismatch_q;

  // Select BIST or functional access
  assign macro_ce = bist_en ? bist_ce : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {32{bist_wbit}} : wdata;

  fakeram7_256x32 u_macro (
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

  // Reduce the read data
  assign any_one = |rdata;
  assign all_one = &rdata;

  // The expected value arrives from the controller across the die, so it
  // selects between the two reductions instead of entering them.
  assign mismatch = bist_expect ? ~all_one : any_one;

  // Register the compare result
  always_ff @(posedge clk) begin
    if (bist_read_q) begin
      mismatch_q <= mismatch;
    end
  end

  assign bist_error = mismatch_q;

endmodule
