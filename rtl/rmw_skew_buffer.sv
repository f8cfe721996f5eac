// Skew buffer

module rmw_skew_buffer #(
  parameter WIDTH = 576,
  parameter DEPTH = 8,
  parameter INDEX = 3
) (
  input clk,
  input rst_n,
  input scan_en,
  input push,
  input [WIDTH-1:0] push_data,
  input pop,
  input [INDEX:0] cut,
  output [WIDTH-1:0] head,
  output empty
);

  reg [INDEX-1:0] write_pointer;
  reg [INDEX-1:0] read_pointer;
  reg [INDEX:0] count;
  wire [WIDTH-1:0] entry [0:DEPTH-1];

  // Take back the newest cut entries; a push in the same cycle lands after the entries that stay
  wire [INDEX:0] write_wide = {1'b0, write_pointer};
  wire [INDEX:0] back_wide = write_wide >= cut ? write_wide - cut : write_wide + (INDEX + 1)'(DEPTH) - cut;
  wire [INDEX-1:0] write_index = back_wide[INDEX-1:0];
  wire popped = pop && count != 0;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_index == INDEX'(DEPTH - 1) ? '0 : write_index + 1'b1;
      end else begin
        write_pointer <= write_index;
      end
      if (popped) begin
        read_pointer <= read_pointer == INDEX'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count - cut + (INDEX + 1)'(push) - (INDEX + 1)'(popped);
    end
  end

  assign empty = count == 0;
  assign head = entry[read_pointer];

  // Load entries through clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    rmw_gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(push && write_index == INDEX'(e)),
      .d(push_data),
      .q(entry[e])
    );
  end

endmodule
