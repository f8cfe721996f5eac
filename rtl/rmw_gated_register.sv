// Gated register

module rmw_gated_register #(
  parameter WIDTH = 512
) (
  input clk,
  input scan_en,
  input enable,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  localparam CHUNKS = (WIDTH + 63) / 64;

  // Gate each 64 bits
  for (genvar k = 0; k < CHUNKS; k++) begin : gen_chunk
    localparam LOW = 64 * k;
    localparam SIZE = (WIDTH - LOW) < 64 ? (WIDTH - LOW) : 64;
    wire gated_clk;
    reg [SIZE-1:0] bits;
    rmw_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );
    always_ff @(posedge gated_clk) begin
      bits <= d[LOW +: SIZE];
    end
    assign q[LOW +: SIZE] = bits;
  end

endmodule
