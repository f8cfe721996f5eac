// Replay journal

module rmw_journal (
  input clk,
  input scan_en,

  // Write with every accepted write beat
  input write,
  input [4:0] write_slot,
  input [1:0] write_beat,
  input [511:0] write_data,
  input [63:0] write_enables,

  // Read for a merge from the journal, data two cycles later
  input read,
  input [4:0] read_slot,
  input [1:0] read_beat,
  output read_conflict,
  output [511:0] read_data,
  output [63:0] read_enables,

  // Macros
  output reg [3:0] data_ce,
  output reg [3:0] data_we,
  output reg [23:0] data_addr,
  output reg [1023:0] data_wdata,
  input [1023:0] data_rdata,
  output enable_ce,
  output enable_we,
  output [6:0] enable_addr,
  output [63:0] enable_wdata,
  input [63:0] enable_rdata
);

  // Let a write win the single port
  assign read_conflict = read && write;
  wire read_go = read && !write;

  // Place beat b in macro pair b[0], row {slot, b[1]}
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      data_ce[m] = 1'b0;
      data_we[m] = 1'b0;
      data_addr[6 * m +: 6] = write ? {write_slot, write_beat[1]} : {read_slot, read_beat[1]};
      data_wdata[256 * m +: 256] = write_data[256 * (m % 2) +: 256];
      if (write) begin
        data_ce[m] = write_beat[0] == 1'(m / 2);
        data_we[m] = 1'b1;
      end else if (read_go) begin
        data_ce[m] = read_beat[0] == 1'(m / 2);
      end
    end
  end

  // Keep one row of byte enables per beat
  assign enable_ce = write || read_go;
  assign enable_we = write;
  assign enable_addr = write ? {write_slot, write_beat} : {read_slot, read_beat};
  assign enable_wdata = write_enables;

  // Register read data in the cycle after the read
  reg read_pair;
  reg read_loaded;

  always_ff @(posedge clk) begin
    read_loaded <= read_go;
    if (read_go) begin
      read_pair <= read_beat[0];
    end
  end

  rmw_gated_register #(
    .WIDTH(576)
  ) u_read_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(read_loaded),
    .d({enable_rdata, read_pair ? data_rdata[1023:512] : data_rdata[511:0]}),
    .q({read_enables, read_data})
  );

endmodule
