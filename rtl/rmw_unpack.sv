// Group decompressor

module rmw_unpack (
  input  logic         clk,
  input  logic         enable,
  input  logic         in_valid,
  input  logic [1:0]   in_group,
  input  logic [2:0]   in_mode,
  input  logic [7:0]   in_codes,
  input  logic [31:0]  in_bases,
  input  logic [31:0]  in_clear_color,
  input  logic [511:0] in_beat,
  input  logic [511:0] in_prev_beat,
  output logic         out_valid,
  output logic [1:0]   out_group,
  output logic [511:0] out_pixels
);

  // Decode mode
  logic mode_clear;
  logic mode_compressed;
  logic mode_uncompressed;

  assign mode_clear = in_mode == 3'd0;
  assign mode_compressed = in_mode == 3'd1;
  assign mode_uncompressed = in_mode == 3'd2;

  // Size each channel in 32-bit words per group
  logic [2:0] channel_words [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (in_codes[2*c +: 2])
        2'd0: channel_words[c] = 3'd0;
        2'd1: channel_words[c] = 3'd1;
        2'd2: channel_words[c] = 3'd2;
        default: channel_words[c] = 3'd4;
      endcase
    end
  end

  // Locate the next group of this job in the line
  // The position is planned one group ahead, because a select computed from the codes
  // in the same cycle is too deep.
  logic [4:0] group_words;
  logic [1:0] next_group;
  logic [5:0] next_start;
  logic [1:0] next_back;

  assign group_words = 5'(channel_words[0]) + 5'(channel_words[1]) + 5'(channel_words[2]) + 5'(channel_words[3]);
  assign next_group = in_group + 2'd1;

  always_comb begin
    case (next_group)
      2'd1: next_start = 6'd2 + 6'(group_words);
      2'd2: next_start = 6'd2 + {group_words, 1'b0};
      2'd3: next_start = 6'd2 + 6'(group_words) + {group_words, 1'b0};
      default: next_start = 6'd2;
    endcase
  end

  assign next_back = next_group - next_start[5:4];

  logic [3:0]  plan_back;
  logic [15:0] plan_shift;

  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      plan_back <= 4'd1 << next_back;
      plan_shift <= 16'd1 << next_start[3:0];
    end
  end

  // Place this group as compressed, starting at word 2 for group 0
  // The mode arrives late from the tag read, so it is kept out of this select. An uncompressed
  // beat bypasses the shifter at the register input instead.
  logic [3:0]  back_select;
  logic [15:0] shift_select;

  always_comb begin
    if (in_group == 2'd0) begin
      back_select = 4'b0001;
      shift_select = 16'h0004;
    end else begin
      back_select = plan_back;
      shift_select = plan_shift;
    end
  end

  // Keep the two beats before the previous one
  // Only group 3 with W at most 8 reaches two beats back, and it starts at word 5 or later,
  // so words 0 to 4 of that beat are not kept.
  logic [511:0] history_near;
  logic [351:0] history_far;

  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      history_near <= in_prev_beat;
      history_far <= history_near[511:160];
    end
  end

  // Select the beat pair that holds the group
  // Counted from the group's own beat, a pair one beat back holds the group's end by word 11
  // of its upper beat, two back by word 5 and three back by word 1.
  logic [511:0] window_low;
  logic [383:0] window_high;

  always_comb begin
    window_low = '0;
    window_high = '0;
    if (back_select[0]) begin
      window_low = window_low | in_beat;
    end
    if (back_select[1]) begin
      window_low = window_low | in_prev_beat;
      window_high = window_high | in_beat[383:0];
    end
    if (back_select[2]) begin
      window_low = window_low | history_near;
      window_high[191:0] = window_high[191:0] | in_prev_beat[191:0];
    end
    if (back_select[3]) begin
      window_low[511:160] = window_low[511:160] | history_far;
      window_high[63:0] = window_high[63:0] | history_near[63:0];
    end
  end

  // Decode channel offsets
  logic [3:0] channel_offset [1:3];

  always_comb begin
    if (mode_compressed) begin
      channel_offset[1] = 4'(channel_words[0]);
      channel_offset[2] = 4'(channel_words[0]) + 4'(channel_words[1]);
      channel_offset[3] = 4'(channel_words[0]) + 4'(channel_words[1]) + 4'(channel_words[2]);
    end else begin
      channel_offset[1] = 4'd4;
      channel_offset[2] = 4'd8;
      channel_offset[3] = 4'd12;
    end
  end

  // Decode delta widths
  logic [3:0] take_2bit;
  logic [3:0] take_4bit;
  logic [3:0] take_8bit;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      take_2bit[c] = mode_compressed && in_codes[2*c +: 2] == 2'd1;
      take_4bit[c] = mode_compressed && in_codes[2*c +: 2] == 2'd2;
      take_8bit[c] = mode_compressed && in_codes[2*c +: 2] == 2'd3;
    end
  end

  // Choose the base, which alone gives clear and zero lines
  logic [31:0] base;

  always_comb begin
    if (mode_compressed) begin
      base = in_bases;
    end else if (mode_clear) begin
      base = in_clear_color;
    end else begin
      base = 32'd0;
    end
  end

  // Align the group to word 0
  // Words 14 and 15 never hold compressed deltas and are not shifted.
  logic [27:0][31:0] window;
  logic [15:0][31:0] aligned;

  assign window = {window_high, window_low};

  always_comb begin
    for (int j = 0; j < 14; j++) begin
      aligned[j] = '0;
      for (int f = 0; f < 16; f++) begin
        if (shift_select[f] && f + j < 28) begin
          aligned[j] = aligned[j] | window[f + j];
        end
      end
    end
    aligned[14] = window[14];
    aligned[15] = window[15];
  end

  // Register the aligned group
  // Only mode bit 1 picks the data, which tells uncompressed from compressed. Clear and zero
  // lines take no deltas, so their data does not matter.
  logic               select_valid;
  logic [1:0]         select_group;
  logic [511:0]       select_data;
  logic [3:0]         select_offset [1:3];
  logic               select_raw;
  logic [3:0]         select_2bit;
  logic [3:0]         select_4bit;
  logic [3:0]         select_8bit;
  logic [31:0]        select_base;

  always_ff @(posedge clk) begin
    if (enable) begin
      select_valid <= in_valid;
      select_group <= in_group;
      select_data <= in_mode[1] ? in_beat : aligned;
      select_offset <= channel_offset;
      select_raw <= mode_uncompressed;
      select_2bit <= take_2bit;
      select_4bit <= take_4bit;
      select_8bit <= take_8bit;
      select_base <= base;
    end
  end

  // Cut out each channel's delta field
  // Uncompressed beats use offsets 4, 8 and 12, which pass the beat through unchanged.
  logic [15:0][31:0] group_data;
  logic [15:0][31:0] fields;

  assign group_data = select_data;

  always_comb begin
    fields[3:0] = group_data[3:0];
    for (int c = 1; c < 4; c++) begin
      for (int m = 0; m < 4; m++) begin
        fields[4*c + m] = '0;
        for (int p = 0; p + m < 16; p++) begin
          if (select_offset[c] == 4'(p)) begin
            fields[4*c + m] = fields[4*c + m] | group_data[p + m];
          end
        end
      end
    end
  end

  // Widen the deltas
  logic [511:0] deltas;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int c = 0; c < 4; c++) begin
        logic [7:0] delta;
        delta = '0;
        if (select_raw) begin
          delta = delta | fields[i][8*c +: 8];
        end
        if (select_8bit[c]) begin
          delta = delta | fields[4*c + i/4][8*(i%4) +: 8];
        end
        if (select_4bit[c]) begin
          delta = delta | {4'd0, fields[4*c + i/8][4*(i%8) +: 4]};
        end
        if (select_2bit[c]) begin
          delta = delta | {6'd0, fields[4*c][2*i +: 2]};
        end
        deltas[32*i + 8*c +: 8] = delta;
      end
    end
  end

  // Register the deltas
  logic         delta_valid;
  logic [1:0]   delta_group;
  logic [511:0] delta_data;
  logic [31:0]  delta_base;

  always_ff @(posedge clk) begin
    if (enable) begin
      delta_valid <= select_valid;
      delta_group <= select_group;
      delta_data <= deltas;
      delta_base <= select_base;
    end
  end

  // Add the bases
  logic [511:0] pixels;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      pixels[8*i +: 8] = delta_base[8*(i%4) +: 8] + delta_data[8*i +: 8];
    end
  end

  // Register the pixels
  always_ff @(posedge clk) begin
    if (enable) begin
      out_valid <= delta_valid;
      out_group <= delta_group;
      out_pixels <= pixels;
    end
  end

endmodule
