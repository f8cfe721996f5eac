// Byte merge

module rmw_merge (
  input clk,
  input scan_en,

  // Decompressed group, held one cycle
  input unpack_valid,
  input [511:0] unpack_pixels,

  // Sources for the next merge (0 unpacked, 1 and 2 holding entries, 3 read data, 4 zero)
  input [2:0] old_next,
  input journal_next,

  // Merge in c5+g
  input [511:0] hold_even,
  input [511:0] hold_odd,
  input [511:0] read_data,
  input [511:0] write_data,
  input [63:0] write_enables,
  input [511:0] journal_data,
  input [63:0] journal_enables,
  output [511:0] merged_pixels
);

  wire [511:0] unpack_held;

  rmw_gated_register #(
    .WIDTH(512)
  ) u_old (
    .clk(clk),
    .scan_en(scan_en),
    .enable(unpack_valid),
    .d(unpack_pixels),
    .q(unpack_held)
  );

  // Each 64-bit slice has its own copy of the old-line select, and each byte its own new-data select,
  // to keep their fanout small.
  for (genvar k = 0; k < 8; k++) begin : gen_slice
    reg [3:0] old_pick;
    reg [7:0] new_pick;
    reg [63:0] old_bytes;
    reg [63:0] new_bytes;
    reg [7:0] enables;

    always_ff @(posedge clk) begin
      old_pick <= 4'(5'd1 << old_next);
      new_pick <= {8{journal_next}};
    end

    // Select the old line and the new bytes
    always_comb begin
      old_bytes = ({64{old_pick[0]}} & unpack_held[64 * k +: 64])
                | ({64{old_pick[1]}} & hold_even[64 * k +: 64])
                | ({64{old_pick[2]}} & hold_odd[64 * k +: 64])
                | ({64{old_pick[3]}} & read_data[64 * k +: 64]);
      for (int b = 0; b < 8; b++) begin
        new_bytes[8 * b +: 8] = new_pick[b] ? journal_data[64 * k + 8 * b +: 8] : write_data[64 * k + 8 * b +: 8];
        enables[b] = new_pick[b] ? journal_enables[8 * k + b] : write_enables[8 * k + b];
      end
    end

    // Take the new byte where enabled
    for (genvar b = 0; b < 8; b++) begin : gen_byte
      assign merged_pixels[64 * k + 8 * b +: 8] = enables[b] ? new_bytes[8 * b +: 8] : old_bytes[8 * b +: 8];
    end
  end

endmodule
