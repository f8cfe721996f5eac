// Width and state choice

module rmw_width_choice (
  input  logic [31:0] min,
  input  logic [31:0] max,
  output logic [7:0]  codes,
  output logic [31:0] bases,
  output logic [5:0]  total_width,
  output logic        compressed,
  output logic [3:0]  state,
  output logic [2:0]  beats
);

  // Pick the narrowest delta width that holds each channel's range
  logic [3:0][5:0] width;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [7:0] range;
      range = max[8*c +: 8] - min[8*c +: 8];
      if (range == 8'd0) begin
        codes[2*c +: 2] = 2'd0;
        width[c] = 6'd0;
      end else if (range < 8'd4) begin
        codes[2*c +: 2] = 2'd1;
        width[c] = 6'd2;
      end else if (range < 8'd16) begin
        codes[2*c +: 2] = 2'd2;
        width[c] = 6'd4;
      end else begin
        codes[2*c +: 2] = 2'd3;
        width[c] = 6'd8;
      end
    end
  end

  assign bases = min;
  assign total_width = width[0] + width[1] + width[2] + width[3];

  // Size the line, 64 header bits and 64 deltas of total_width bits
  assign compressed = total_width <= 6'd28;

  always_comb begin
    if (!compressed) begin
      beats = 3'd4;
      state = 4'd5;
    end else begin
      if (total_width <= 6'd6) begin
        beats = 3'd1;
      end else if (total_width <= 6'd14) begin
        beats = 3'd2;
      end else if (total_width <= 6'd22) begin
        beats = 3'd3;
      end else begin
        beats = 3'd4;
      end
      state = {1'b0, beats};
    end
  end

endmodule
