// Merge buffer ports and forwarding reads

module rmw_merge_buffer (
  input clk,
  input rst_n,
  input scan_en,

  // Merge write of group g in c5+g
  input write,
  input [5:0] write_seq,
  input write_bank,
  input [1:0] write_group,
  input [511:0] write_data,

  // Pack read, data in the next cycle, unless a forwarding read takes its pair
  input pack_read,
  input [5:0] pack_seq,
  input pack_bank,
  input [1:0] pack_group,
  input pack_cancel,
  output [511:0] pack_data,

  // Granted forwarding read, held in entry group[0] unless issued at its deadline
  input forward_read,
  input [5:0] forward_source,
  input forward_bank,
  input [1:0] forward_group,
  input forward_due,

  // Holding entries and the data of a read at its deadline
  output [511:0] hold_even,
  output [511:0] hold_odd,
  output [511:0] forward_data,

  // Macros
  output reg [7:0] ram_ce,
  output reg [7:0] ram_we,
  output reg [47:0] ram_addr,
  output reg [2047:0] ram_wdata,
  input [2047:0] ram_rdata
);

  // Place a group in pair {bank, group[0]} and row {seq[5:1], group[1]}. Successive passes take the two banks
  // in turn, and the two numbers of a row are successive jobs, so each job has a place of its own.
  wire [1:0] write_pair = {write_bank, write_group[0]};
  wire [5:0] write_row = {write_seq[5:1], write_group[1]};
  wire [1:0] pack_pair = {pack_bank, pack_group[0]};
  wire [5:0] pack_row = {pack_seq[5:1], pack_group[1]};
  wire [1:0] forward_pair = {forward_bank, forward_group[0]};
  wire [5:0] forward_row = {forward_source[5:1], forward_group[1]};

  wire pack_go = pack_read && !pack_cancel;

  // Drive the macros
  // The address of an idle macro is free, so the forwarding row is the default and the grant stays off the address select.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      ram_ce[m] = 1'b0;
      ram_we[m] = 1'b0;
      ram_addr[6 * m +: 6] = forward_row;
      ram_wdata[256 * m +: 256] = write_data[256 * (m % 2) +: 256];
      if (write && write_pair == 2'(m / 2)) begin
        ram_ce[m] = 1'b1;
        ram_we[m] = 1'b1;
        ram_addr[6 * m +: 6] = write_row;
      end else if (pack_go && pack_pair == 2'(m / 2)) begin
        ram_ce[m] = 1'b1;
        ram_addr[6 * m +: 6] = pack_row;
      end else if (forward_read && forward_pair == 2'(m / 2)) begin
        ram_ce[m] = 1'b1;
      end
    end
  end

  // Select read data in the cycle after the read
  reg [1:0] pack_pair_read;
  reg [1:0] forward_pair_read;
  reg hold_load;
  reg forward_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_load <= 1'b0;
    end else begin
      hold_load <= forward_read && !forward_due;
    end
    if (pack_read) begin
      pack_pair_read <= pack_pair;
    end
    if (forward_read) begin
      forward_pair_read <= forward_pair;
      forward_entry <= forward_group[0];
    end
  end

  // Feed the pack input register
  assign pack_data = ram_rdata[512 * pack_pair_read +: 512];
  wire [511:0] forward_rdata = ram_rdata[512 * forward_pair_read +: 512];

  // Hold early reads, one entry per group parity
  wire [511:0] hold [0:1];

  for (genvar e = 0; e < 2; e++) begin : gen_hold
    rmw_gated_register #(
      .WIDTH(512)
    ) u_hold (
      .clk(clk),
      .scan_en(scan_en),
      .enable(hold_load && forward_entry == 1'(e)),
      .d(forward_rdata),
      .q(hold[e])
    );
  end

  assign hold_even = hold[0];
  assign hold_odd = hold[1];
  assign forward_data = forward_rdata;

endmodule
