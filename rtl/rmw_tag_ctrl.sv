// Compression-tag store controller

module rmw_tag_ctrl (
  input clk,
  input rst_n,

  // Read in the port cycle of write beat 0, state in the next cycle
  input read,
  input [12:0] read_tile,
  output [3:0] state,

  // State write with the tag-store update
  input write,
  input [12:0] write_tile,
  input [3:0] write_state,

  // Fill command
  input fill_start,
  output reg fill_busy,
  output reg fill_done,

  // Macros
  output reg [3:0] ram_ce,
  output reg [3:0] ram_we,
  output reg [31:0] ram_addr,
  output reg [127:0] ram_wdata,
  input [127:0] ram_rdata
);

  // Keep the word and nibble of the last read
  reg [1:0] read_bank;
  reg [2:0] read_nibble;

  always_ff @(posedge clk) begin
    read_bank <= read_tile[1:0];
    read_nibble <= read_tile[4:2];
  end

  wire [31:0] read_word = ram_rdata[32 * read_bank +: 32];
  assign state = read_word[4 * read_nibble +: 4];

  // Read the word of an update, patch one nibble and write it back
  reg update_waiting;
  reg update_reading;
  reg [12:0] update_tile;
  reg [3:0] update_state;
  reg pending_valid;
  reg [31:0] pending_word;

  wire [9:0] update_address = {update_tile[1:0], update_tile[12:5]};
  reg [9:0] pending_address;

  // Give job reads priority, then the pending write, then the update read
  wire drain = pending_valid && !read && !fill_busy;
  wire update_read = update_waiting && !read && !pending_valid && !fill_busy;

  // Patch the word, after the previous update has drained
  wire [31:0] update_base = ram_rdata[32 * update_tile[1:0] +: 32];
  reg [31:0] update_word;

  // Select each nibble by a constant index. A part-select written at a run-time place becomes a shift
  // with a negative offset in a flattened Verilog netlist, which Verilator 5.046 reads wrongly.
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      update_word[4 * n +: 4] = update_tile[4:2] == 3'(n) ? update_state : update_base[4 * n +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_waiting <= 1'b0;
      update_reading <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (write) begin
        update_waiting <= 1'b1;
      end else if (update_read) begin
        update_waiting <= 1'b0;
      end
      update_reading <= update_read;
      if (update_reading) begin
        pending_valid <= 1'b1;
      end else if (drain || fill_start) begin
        pending_valid <= 1'b0;
      end
    end
    if (write) begin
      update_tile <= write_tile;
      update_state <= write_state;
    end
    if (update_reading) begin
      pending_word <= update_word;
      pending_address <= update_address;
    end
  end

  // Fill every word with zero
  reg [7:0] fill_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_done <= 1'b0;
      fill_row <= 8'd0;
    end else begin
      fill_done <= 1'b0;
      if (fill_start && !fill_busy) begin
        fill_busy <= 1'b1;
        fill_row <= 8'd0;
      end else if (fill_busy) begin
        fill_row <= fill_row + 8'd1;
        if (fill_row == 8'd255) begin
          fill_busy <= 1'b0;
          fill_done <= 1'b1;
        end
      end
    end
  end

  // Drive the macros. Everything but the job read comes from registers, so the read is last.
  reg [3:0] other_ce;
  reg other_we;
  reg [7:0] other_addr;
  reg [31:0] other_wdata;

  always_comb begin
    other_we = 1'b1;
    other_addr = pending_address[7:0];
    other_wdata = pending_word;
    for (int b = 0; b < 4; b++) begin
      other_ce[b] = pending_valid && pending_address[9:8] == 2'(b);
    end
    if (fill_busy) begin
      other_ce = 4'b1111;
      other_addr = fill_row;
      other_wdata = 32'd0;
    end else if (!pending_valid) begin
      other_we = 1'b0;
      other_addr = update_tile[12:5];
      for (int b = 0; b < 4; b++) begin
        other_ce[b] = update_waiting && update_tile[1:0] == 2'(b);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ram_ce[b] = read ? read_tile[1:0] == 2'(b) : other_ce[b];
      ram_we[b] = !read && other_we;
      ram_addr[8 * b +: 8] = read ? read_tile[12:5] : other_addr;
      ram_wdata[32 * b +: 32] = other_wdata;
    end
  end

endmodule
