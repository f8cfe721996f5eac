// Four-state reset testbench

`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_PERIOD = 0.909;
  localparam real HCLK_PERIOD = 2.5;
  localparam int CORE_RESET_CLK_CYCLES = 16;
  localparam int CORE_RESET_HCLK_CYCLES = 4;
  localparam int FABRIC_RESET_HCLK_CYCLES = 4;
  localparam int FABRIC_RESET_CLK_CYCLES = 16;
  localparam int RUN_CLK_CYCLES = 400;

  // Ports of mauve_rmw, every input at a known idle value
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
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
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  mauve_rmw dut (.*);

  // Unrelated clocks, started out of phase
  initial begin
    #0.3;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #1.1;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // The bus holds HREADY high except in a data phase of this bench
  logic data_phase = 1'b0;
  assign hready = data_phase ? hreadyout : 1'b1;

  // Count each clock's edges while each reset is asserted
  int core_clk_edges = 0;
  int core_hclk_edges = 0;
  int fabric_clk_edges = 0;
  int fabric_hclk_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_clk_edges++;
    if (hresetn === 1'b0) fabric_clk_edges++;
  end

  always @(posedge hclk) begin
    if (rst_n === 1'b0) core_hclk_edges++;
    if (hresetn === 1'b0) fabric_hclk_edges++;
  end

  // Release each reset at the first edge of its own clock that meets both minimum lengths
  logic core_released = 1'b0;
  logic fabric_released = 1'b0;

  initial begin
    do @(posedge clk); while (core_clk_edges < CORE_RESET_CLK_CYCLES || core_hclk_edges < CORE_RESET_HCLK_CYCLES);
    rst_n <= 1'b1;
    core_released <= 1'b1;
    $display("reset: rst_n released at %0.3f ns after %0d clk and %0d hclk edges", $realtime, core_clk_edges,
             core_hclk_edges);
  end

  initial begin
    do @(posedge hclk);
    while (fabric_hclk_edges < FABRIC_RESET_HCLK_CYCLES || fabric_clk_edges < FABRIC_RESET_CLK_CYCLES);
    hresetn <= 1'b1;
    fabric_released <= 1'b1;
    $display("reset: hresetn released at %0.3f ns after %0d hclk and %0d clk edges", $realtime, fabric_hclk_edges,
             fabric_clk_edges);
  end

  // Unknown control outputs, counted in every cycle after the reset of their domain ends
  int unknowns = 0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  bit finished = 1'b0;

  task automatic report_unknown(string name, string domain, int cycle);
    unknowns++;
    if (unknowns <= 20) $display("reset: %s is X in %s cycle %0d after reset", name, domain, cycle);
  endtask

  always @(posedge clk) begin
    if (core_released && !finished) begin
      core_cycles++;
      if ($isunknown(rmw_ready)) report_unknown("rmw_ready", "clk", core_cycles);
      if ($isunknown(rmw_reread_valid)) report_unknown("rmw_reread_valid", "clk", core_cycles);
      if ($isunknown(dw_valid)) report_unknown("dw_valid", "clk", core_cycles);
      if ($isunknown(dw_replay)) report_unknown("dw_replay", "clk", core_cycles);
      if ($isunknown(tu_valid)) report_unknown("tu_valid", "clk", core_cycles);
      if ($isunknown(bist_done)) report_unknown("bist_done", "clk", core_cycles);
      if ($isunknown(bist_fail)) report_unknown("bist_fail", "clk", core_cycles);
    end
  end

  always @(posedge hclk) begin
    if (fabric_released && !finished) begin
      fabric_cycles++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", "hclk", fabric_cycles);
      if ($isunknown(hresp)) report_unknown("hresp", "hclk", fabric_cycles);
    end
  end

  // One AHB-Lite transfer, waiting out wait states
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr <= address;
    hsize <= 3'd2;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? data : '0;
    data_phase <= 1'b1;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 16);
    data_phase <= 1'b0;
    if (hreadyout !== 1'b1) begin
      report_unknown("hreadyout (transfer never ends)", "hclk", fabric_cycles);
    end else if (!write && hresp === 1'b0 && $isunknown(hrdata)) begin
      report_unknown($sformatf("hrdata of a read at 0x%03h", address), "hclk", fabric_cycles);
    end
    $display("reset: %s 0x%03h %s hresp %b hrdata %h", write ? "write" : "read ", address,
             write ? $sformatf("%h", data) : "", hresp, hrdata);
  endtask

  // Reads from the first cycle after hresetn ends, STICKY among them, a tag fill, and a last status read
  initial begin
    wait (fabric_released === 1'b1);
    ahb_transfer(1'b0, 12'h000, '0);
    ahb_transfer(1'b0, 12'h010, '0);
    ahb_transfer(1'b0, 12'h014, '0);
    ahb_transfer(1'b0, 12'h018, '0);
    ahb_transfer(1'b1, 12'h00C, 32'h1);
    repeat (60) @(posedge hclk);
    ahb_transfer(1'b0, 12'h010, '0);
  end

  initial begin
    wait (core_released === 1'b1 && fabric_released === 1'b1);
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    finished = 1'b1;
    if (unknowns == 0) begin
      $display("reset: PASS no control output X in %0d clk and %0d hclk cycles after reset", core_cycles,
               fabric_cycles);
      $finish;
    end else begin
      $display("reset: FAIL %0d unknown control outputs after reset", unknowns);
      $fatal(1, "control output unknown after reset");
    end
  end

endmodule
