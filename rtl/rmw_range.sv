// Channel range accumulator

module rmw_range (
  input  logic         clk,
  input  logic         enable,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [511:0] in_pixels,
  output logic [31:0]  min,
  output logic [31:0]  max
);

  // Reduce each run of four pixels to its extremes
  // One comparison per pair serves both, with ties to the lower index for the minimum and to the
  // higher for the maximum.
  logic [3:0][3:0][7:0] quad_min;
  logic [3:0][3:0][7:0] quad_max;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < 4; q++) begin
        logic [3:0][7:0] value;
        logic [3:0][3:0] lower;
        for (int a = 0; a < 4; a++) begin
          value[a] = in_pixels[32*(4*q + a) + 8*c +: 8];
        end
        lower = '0;
        for (int a = 0; a < 4; a++) begin
          for (int b = a + 1; b < 4; b++) begin
            lower[a][b] = value[a] <= value[b];
          end
        end
        quad_min[c][q] = '0;
        quad_max[c][q] = '0;
        for (int a = 0; a < 4; a++) begin
          logic min_wins;
          logic max_wins;
          min_wins = 1'b1;
          max_wins = 1'b1;
          for (int b = 0; b < 4; b++) begin
            if (b > a) begin
              min_wins = min_wins && lower[a][b];
              max_wins = max_wins && !lower[a][b];
            end
            if (b < a) begin
              min_wins = min_wins && !lower[b][a];
              max_wins = max_wins && lower[b][a];
            end
          end
          if (min_wins) begin
            quad_min[c][q] = quad_min[c][q] | value[a];
          end
          if (max_wins) begin
            quad_max[c][q] = quad_max[c][q] | value[a];
          end
        end
      end
    end
  end

  // Hold the quads and the running extremes
  logic [3:0][3:0][7:0] part_min;
  logic [3:0][3:0][7:0] part_max;
  logic [3:0][7:0]      total_min;
  logic [3:0][7:0]      total_max;

  // Combine the running extremes with the quads of the last group
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [4:0][7:0] low;
      logic [4:0][7:0] high;
      logic [4:0][4:0] low_first;
      logic [4:0][4:0] high_first;
      low = {part_min[c], total_min[c]};
      high = {part_max[c], total_max[c]};
      low_first = '0;
      high_first = '0;
      for (int a = 0; a < 5; a++) begin
        for (int b = a + 1; b < 5; b++) begin
          low_first[a][b] = low[a] <= low[b];
          high_first[a][b] = high[a] >= high[b];
        end
      end
      min[8*c +: 8] = '0;
      max[8*c +: 8] = '0;
      for (int a = 0; a < 5; a++) begin
        logic min_wins;
        logic max_wins;
        min_wins = 1'b1;
        max_wins = 1'b1;
        for (int b = 0; b < 5; b++) begin
          if (b > a) begin
            min_wins = min_wins && low_first[a][b];
            max_wins = max_wins && high_first[a][b];
          end
          if (b < a) begin
            min_wins = min_wins && !low_first[b][a];
            max_wins = max_wins && !high_first[b][a];
          end
        end
        if (min_wins) begin
          min[8*c +: 8] = min[8*c +: 8] | low[a];
        end
        if (max_wins) begin
          max[8*c +: 8] = max[8*c +: 8] | high[a];
        end
      end
    end
  end

  // Load the quads and fold the previous ones into the running extremes
  // An idle cycle loads neutral quads, so the outputs keep their value.
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int c = 0; c < 4; c++) begin
        for (int q = 0; q < 4; q++) begin
          part_min[c][q] <= in_valid ? quad_min[c][q] : 8'hff;
          part_max[c][q] <= in_valid ? quad_max[c][q] : 8'h00;
        end
        total_min[c] <= in_valid && in_first ? 8'hff : min[8*c +: 8];
        total_max[c] <= in_valid && in_first ? 8'h00 : max[8*c +: 8];
      end
    end
  end

endmodule
