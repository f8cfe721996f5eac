// Byte merge

module rmw_merge (
  input clk,
  input scan_en,

  // decompressed group, held one cycle
  input unpack_valid,
  input [511:0] unpack_pixels,

  // merge in c5+g
  input [1:0] old_select,
  input [511:0] forward_pixels,
  input [511:0] new_data,
  input [63:0] new_enables,
  output reg [511:0] merged_pixels
);

  localparam OLD_UNPACK = 2'd0;
  localparam OLD_FORWARD = 2'd1;

  wire [511:0] unpack_held;
  reg [511:0] old_pixels;

  rmw_gated_register #(
    .WIDTH(512)
  ) u_old (
    .clk(clk),
    .scan_en(scan_en),
    .enable(unpack_valid),
    .d(unpack_pixels),
    .q(unpack_held)
  );

  // old line source
  always_comb begin
    case (old_select)
      OLD_UNPACK: old_pixels = unpack_held;
      OLD_FORWARD: old_pixels = forward_pixels;
      default: old_pixels = 512'd0;
    endcase
  end

  // new byte where enabled
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      merged_pixels[8 * k +: 8] = new_enables[k] ? new_data[8 * k +: 8] : old_pixels[8 * k +: 8];
    end
  end

endmodule
