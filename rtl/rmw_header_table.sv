// Header table

module rmw_header_table (
  input clk,
  input write,
  input [4:0] write_slot,
  input [7:0] write_codes,
  input [31:0] write_bases,
  input [3:0] write_state,
  input write_poison,
  input [4:0] read_slot,
  output [7:0] read_codes,
  output [31:0] read_bases,
  output [3:0] read_state,
  output read_poison
);

  reg [44:0] entry [0:31];

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_slot] <= {write_poison, write_state, write_bases, write_codes};
    end
  end

  assign {read_poison, read_state, read_bases, read_codes} = entry[read_slot];

endmodule
