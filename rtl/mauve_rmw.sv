// MAUVE-RMW top level

// verilator lint_off UNUSEDPARAM
module mauve_rmw #(
  parameter CODEC_PIXELS = 16
) (
// verilator lint_on UNUSEDPARAM
  input clk,
  input rst_n,
  input hclk,
  input hresetn,

  // West channels
  input wr_valid,
  input [511:0] wr_data,
  input [63:0] wr_be,
  input [12:0] wr_tile,
  input [5:0] wr_seq,
  input rr_valid,
  input [511:0] rr_data,
  input rr_poison,
  input [5:0] rr_seq,
  output rmw_ready,
  output rmw_reread_valid,
  output [5:0] rmw_reread_seq,

  // East data-array write and tag-store update
  output dw_valid,
  output [511:0] dw_data,
  output [1:0] dw_beat,
  output dw_last,
  output dw_poison,
  output [12:0] dw_tile,
  output [5:0] dw_seq,
  output dw_replay,
  output tu_valid,
  output [12:0] tu_tile,
  output [3:0] tu_state,
  input da_abort,
  input [5:0] da_abort_seq,

  // South AHB-Lite
  input hsel,
  input [11:0] haddr,
  input [1:0] htrans,
  input hwrite,
  input [2:0] hsize,
  input [31:0] hwdata,
  input hready,
  output hreadyout,
  output [31:0] hrdata,
  output hresp,

  // South scan and BIST
  input scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [15:0] scan_out,
  input bist_start,
  output bist_done,
  output bist_fail
);

  // Tie the chain outputs, since the chains are stitched in layout
  assign scan_out = 16'd0;

  // Connect control and configuration
  wire [31:0] cfg_clear_color;
  wire [3:0] cfg_retry_limit;
  wire fill_start;
  wire fill_busy;
  wire fill_done;
  wire bist_busy;
  wire bist_start_pulse;
  wire evt_poison;
  wire evt_abort;
  wire evt_replay;
  wire evt_protocol;
  wire evt_poison_limit;
  wire [5:0] stat_oldest_seq;
  wire stat_fault_pending;
  wire [1:0] stat_replay_state;

  rmw_control u_control (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_clear_color(cfg_clear_color),
    .cfg_retry_limit(cfg_retry_limit),
    .fill_start(fill_start),
    .fill_busy(fill_busy),
    .fill_done(fill_done),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_start_pulse(bist_start_pulse),
    .evt_poison(evt_poison),
    .evt_abort(evt_abort),
    .evt_replay(evt_replay),
    .evt_protocol(evt_protocol),
    .evt_poison_limit(evt_poison_limit),
    .stat_oldest_seq(stat_oldest_seq),
    .stat_fault_pending(stat_fault_pending),
    .stat_replay_state(stat_replay_state),
    .ready(rmw_ready)
  );

  // Connect the memory BIST
  wire bist_en;
  wire [7:0] bist_addr;
  wire bist_we;
  wire bist_wbit;
  wire bist_expect;
  wire bist_ce_64x256;
  wire bist_ce_256x32;
  wire bist_ce_128x64;
  wire [16:0] bist_error;

  rmw_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start_async(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .start_pulse(bist_start_pulse),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_we(bist_we),
    .bist_wbit(bist_wbit),
    .bist_expect(bist_expect),
    .bist_ce_64x256(bist_ce_64x256),
    .bist_ce_256x32(bist_ce_256x32),
    .bist_ce_128x64(bist_ce_128x64),
    .bist_error(bist_error)
  );

  // Connect the core
  wire [3:0] tag_ce;
  wire [3:0] tag_we;
  wire [31:0] tag_addr;
  wire [127:0] tag_wdata;
  wire [127:0] tag_rdata;
  wire [7:0] mb_ce;
  wire [7:0] mb_we;
  wire [47:0] mb_addr;
  wire [2047:0] mb_wdata;
  wire [2047:0] mb_rdata;
  wire [3:0] jd_ce;
  wire [3:0] jd_we;
  wire [23:0] jd_addr;
  wire [1023:0] jd_wdata;
  wire [1023:0] jd_rdata;
  wire jb_ce;
  wire jb_we;
  wire [6:0] jb_addr;
  wire [63:0] jb_wdata;
  wire [63:0] jb_rdata;

  rmw_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready(rmw_ready),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_be(wr_be),
    .wr_tile(wr_tile),
    .wr_seq(wr_seq),
    .rr_valid(rr_valid),
    .rr_data(rr_data),
    .rr_poison(rr_poison),
    .rr_seq(rr_seq),
    .rmw_reread_valid(rmw_reread_valid),
    .rmw_reread_seq(rmw_reread_seq),
    .dw_valid(dw_valid),
    .dw_data(dw_data),
    .dw_beat(dw_beat),
    .dw_last(dw_last),
    .dw_poison(dw_poison),
    .dw_tile(dw_tile),
    .dw_seq(dw_seq),
    .dw_replay(dw_replay),
    .tu_valid(tu_valid),
    .tu_tile(tu_tile),
    .tu_state(tu_state),
    .da_abort(da_abort),
    .da_abort_seq(da_abort_seq),
    .cfg_clear_color(cfg_clear_color),
    .cfg_retry_limit(cfg_retry_limit),
    .fill_start(fill_start),
    .fill_busy(fill_busy),
    .fill_done(fill_done),
    .evt_poison(evt_poison),
    .evt_abort(evt_abort),
    .evt_replay(evt_replay),
    .evt_protocol(evt_protocol),
    .evt_poison_limit(evt_poison_limit),
    .stat_oldest_seq(stat_oldest_seq),
    .stat_fault_pending(stat_fault_pending),
    .stat_replay_state(stat_replay_state),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_addr(tag_addr),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .mb_ce(mb_ce),
    .mb_we(mb_we),
    .mb_addr(mb_addr),
    .mb_wdata(mb_wdata),
    .mb_rdata(mb_rdata),
    .jd_ce(jd_ce),
    .jd_we(jd_we),
    .jd_addr(jd_addr),
    .jd_wdata(jd_wdata),
    .jd_rdata(jd_rdata),
    .jb_ce(jb_ce),
    .jb_we(jb_we),
    .jb_addr(jb_addr),
    .jb_wdata(jb_wdata),
    .jb_rdata(jb_rdata)
  );

  // Place merge-buffer group g in macros 4g to 4g+3
  for (genvar i = 0; i < 8; i++) begin : u_mb_ram
    rmw_sram_64x256 u_sram (
      .clk(clk),
      .ce(mb_ce[i]),
      .we(mb_we[i]),
      .addr(mb_addr[6 * i +: 6]),
      .wdata(mb_wdata[256 * i +: 256]),
      .rdata(mb_rdata[256 * i +: 256]),
      .bist_en(bist_en),
      .bist_ce(bist_ce_64x256),
      .bist_we(bist_we),
      .bist_addr(bist_addr[5:0]),
      .bist_wbit(bist_wbit),
      .bist_expect(bist_expect),
      .bist_error(bist_error[i])
    );
  end

  // Keep journal write data
  for (genvar i = 0; i < 4; i++) begin : u_jd_ram
    rmw_sram_64x256 u_sram (
      .clk(clk),
      .ce(jd_ce[i]),
      .we(jd_we[i]),
      .addr(jd_addr[6 * i +: 6]),
      .wdata(jd_wdata[256 * i +: 256]),
      .rdata(jd_rdata[256 * i +: 256]),
      .bist_en(bist_en),
      .bist_ce(bist_ce_64x256),
      .bist_we(bist_we),
      .bist_addr(bist_addr[5:0]),
      .bist_wbit(bist_wbit),
      .bist_expect(bist_expect),
      .bist_error(bist_error[8 + i])
    );
  end

  // Keep the compression-tag store
  for (genvar i = 0; i < 4; i++) begin : u_tag_ram
    rmw_sram_256x32 u_sram (
      .clk(clk),
      .ce(tag_ce[i]),
      .we(tag_we[i]),
      .addr(tag_addr[8 * i +: 8]),
      .wdata(tag_wdata[32 * i +: 32]),
      .rdata(tag_rdata[32 * i +: 32]),
      .bist_en(bist_en),
      .bist_ce(bist_ce_256x32),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wbit(bist_wbit),
      .bist_expect(bist_expect),
      .bist_error(bist_error[12 + i])
    );
  end

  // Keep journal byte enables
  rmw_sram_128x64 u_jb_ram (
    .clk(clk),
    .ce(jb_ce),
    .we(jb_we),
    .addr(jb_addr),
    .wdata(jb_wdata),
    .rdata(jb_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce_128x64),
    .bist_we(bist_we),
    .bist_addr(bist_addr[6:0]),
    .bist_wbit(bist_wbit),
    .bist_expect(bist_expect),
    .bist_error(bist_error[16])
  );

endmodule
