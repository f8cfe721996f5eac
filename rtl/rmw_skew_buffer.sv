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
  input flush,
  output [WIDTH-1:0] head,
  output empty
);

  reg [INDEX-1:0] write_pointer;
  reg [INDEX-1:0] read_pointer;
  reg [INDEX:0] count;
  wire [WIDTH-1:0] entry [0:DEPTH-1];

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == INDEX'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      // Drop every entry but one pushed in the same cycle
      if (flush) begin
        read_pointer <= write_pointer;
      end else if (pop && count != 0) begin
        read_pointer <= read_pointer == INDEX'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (flush) begin
        count <= {{INDEX{1'b0}}, push};
      end else if (push && !(pop && count != 0)) begin
        count <= count + 1'b1;
      end else if (!push && pop && count != 0) begin
        count <= count - 1'b1;
      end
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
      .enable(push && write_pointer == INDEX'(e)),
      .d(push_data),
      .q(entry[e])
    );
  end

endmodule
