// Line packer

module rmw_pack (
  input  logic         clk,
  input  logic         enable,
  input  logic         in_valid,
  input  logic [1:0]   in_group,
  input  logic [511:0] in_pixels,
  input  logic         in_compressed,
  input  logic [7:0]   in_codes,
  input  logic [31:0]  in_bases,
  output logic         out_valid,
  output logic [1:0]   out_beat,
  output logic         out_last,
  output logic [511:0] out_data
);

  // Register the inputs
  logic               held_valid;
  logic [1:0]         held_group;
  logic [15:0][31:0]  held_pixels;
  logic               held_compressed;
  logic [7:0]         held_codes;
  logic [31:0]        held_bases;

  always_ff @(posedge clk) begin
    if (enable) begin
      held_valid <= in_valid;
      held_group <= in_group;
      held_pixels <= in_pixels;
      held_compressed <= in_compressed;
      held_codes <= in_codes;
      held_bases <= in_bases;
    end
  end

  // Size each channel in 32-bit words per group
  logic [2:0] channel_words [4];
  logic [4:0] group_words;
  logic [3:0] channel_offset [1:3];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (held_codes[2*c +: 2])
        2'd0: channel_words[c] = 3'd0;
        2'd1: channel_words[c] = 3'd1;
        2'd2: channel_words[c] = 3'd2;
        default: channel_words[c] = 3'd4;
      endcase
    end
  end

  assign group_words = 5'(channel_words[0]) + 5'(channel_words[1]) + 5'(channel_words[2]) + 5'(channel_words[3]);
  assign channel_offset[1] = 4'(channel_words[0]);
  assign channel_offset[2] = 4'(channel_words[0]) + 4'(channel_words[1]);
  assign channel_offset[3] = 4'(channel_words[0]) + 4'(channel_words[1]) + 4'(channel_words[2]);

  // Plan the next group of this job
  // The position is planned one group ahead to keep the multiply off the group's own cycle.
  logic [1:0] next_group;
  logic [5:0] next_start;
  logic       next_closes;

  assign next_group = held_group + 2'd1;

  always_comb begin
    case (next_group)
      2'd1: next_start = 6'd2 + 6'(group_words);
      2'd2: next_start = 6'd2 + {group_words, 1'b0};
      default: next_start = 6'd2 + 6'(group_words) + {group_words, 1'b0};
    endcase
  end

  // The group that owns the last beat also clears the rest of that beat
  logic [1:0] last_beat;

  always_comb begin
    if (group_words > 5'd11) begin
      last_beat = 2'd3;
    end else if (group_words > 5'd7) begin
      last_beat = 2'd2;
    end else if (group_words > 5'd3) begin
      last_beat = 2'd1;
    end else begin
      last_beat = 2'd0;
    end
  end

  assign next_closes = next_group == last_beat;

  logic [5:0] plan_start;
  logic [6:0] plan_end;

  always_ff @(posedge clk) begin
    if (enable && held_valid) begin
      plan_start <= next_start;
      if (next_closes) begin
        plan_end <= {1'b0, next_group, 4'd0} + 7'd16;
      end else begin
        plan_end <= 7'(next_start) + 7'(group_words);
      end
    end
  end

  // Locate this group in the line
  logic [5:0] group_start;
  logic       header_valid;

  assign header_valid = held_compressed && held_group == 2'd0;

  always_comb begin
    if (!held_compressed) begin
      group_start = {held_group, 4'd0};
    end else if (held_group == 2'd0) begin
      group_start = 6'd2;
    end else begin
      group_start = plan_start;
    end
  end

  // Bound the line words that this group writes
  logic [5:0] write_first;
  logic [6:0] write_end;

  always_comb begin
    if (!held_valid) begin
      write_first = 6'd0;
      write_end = 7'd0;
    end else if (!held_compressed) begin
      write_first = group_start;
      write_end = {1'b0, group_start} + 7'd16;
    end else if (held_group == 2'd0) begin
      write_first = 6'd0;
      write_end = last_beat == 2'd0 ? 7'd16 : 7'd2 + 7'(group_words);
    end else begin
      write_first = plan_start;
      write_end = plan_end;
    end
  end

  // Size the line
  logic [3:1] more_beats;

  assign more_beats[1] = !held_compressed || last_beat > 2'd0;
  assign more_beats[2] = !held_compressed || last_beat > 2'd1;
  assign more_beats[3] = !held_compressed || last_beat > 2'd2;

  // Subtract the bases and cut each delta to its width
  logic [3:0][31:0] fields [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fields[c] = '0;
      for (int i = 0; i < 16; i++) begin
        logic [7:0] delta;
        delta = held_pixels[i][8*c +: 8] - held_bases[8*c +: 8];
        case (held_codes[2*c +: 2])
          2'd1: fields[c][0][2*i +: 2] = delta[1:0];
          2'd2: fields[c][i/8][4*(i%8) +: 4] = delta[3:0];
          2'd3: fields[c][i/4][8*(i%4) +: 8] = delta;
          default: ;
        endcase
      end
    end
  end

  // Place the channel fields one after the other
  logic [15:0][31:0] placed;

  always_comb begin
    placed = '0;
    placed[3:0] = fields[0];
    for (int c = 1; c < 4; c++) begin
      for (int p = 0; p <= 12; p++) begin
        if (channel_offset[c] == 4'(p)) begin
          for (int m = 0; m < 4; m++) begin
            placed[p + m] = placed[p + m] | fields[c][m];
          end
        end
      end
    end
  end

  // Register the placed group
  logic               packed_last;
  logic [15:0][31:0]  packed_data;
  logic [15:0]        packed_shift;
  logic [3:0]         packed_beat;
  logic [5:0]         packed_first;
  logic [6:0]         packed_end;
  logic               packed_header_valid;
  logic [39:0]        packed_header;
  logic [3:1]         packed_more;

  always_ff @(posedge clk) begin
    if (enable) begin
      packed_last <= held_valid && held_group == 2'd3;
      packed_data <= held_compressed ? placed : held_pixels;
      packed_shift <= 16'd1 << group_start[3:0];
      packed_beat <= 4'd1 << group_start[5:4];
      packed_first <= write_first;
      packed_end <= write_end;
      packed_header_valid <= header_valid;
      packed_header <= {held_bases, held_codes};
      packed_more <= more_beats;
    end
  end

  // Shift the group to its word in the beat pair
  // Data words 14 and 15 only come from uncompressed groups, which are never shifted.
  logic [28:0][31:0] window;

  always_comb begin
    for (int w = 0; w < 29; w++) begin
      window[w] = '0;
      for (int f = 0; f < 16; f++) begin
        if (packed_shift[f] && w >= f && w - f < 14) begin
          window[w] = window[w] | packed_data[w - f];
        end
      end
    end
    window[14] = window[14] | (packed_shift[0] ? packed_data[14] : 32'd0);
    window[15] = window[15] | (packed_shift[0] ? packed_data[15] : 32'd0);
    if (packed_header_valid) begin
      window[0] = packed_header[31:0];
      window[1] = {24'd0, packed_header[39:32]};
    end
  end

  // Mark the line words that this group writes
  logic [63:0] write_mask;

  always_comb begin
    for (int w = 0; w < 64; w++) begin
      write_mask[w] = 6'(w) >= packed_first && 7'(w) < packed_end;
    end
  end

  // Write the group into the line buffer
  // A job's beat b is read before the next job writes its group b, so one buffer serves jobs
  // back to back.
  logic [3:0][15:0][31:0] line;
  logic [3:0][15:0][31:0] line_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 16; j++) begin
        line_next[b][j] = line[b][j];
        if (write_mask[16*b + j]) begin
          if (b == 0 || packed_beat[b]) begin
            line_next[b][j] = window[j];
          end else if (j < 13) begin
            line_next[b][j] = window[16 + j];
          end else begin
            line_next[b][j] = '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      line <= line_next;
    end
  end

  // Sequence the beats of a finished line
  // Beat 0 leaves six cycles after group 0 enters, three after group 3.
  logic send_beat1;
  logic send_beat2;
  logic send_beat3;
  logic send_more2;
  logic send_more3;

  always_ff @(posedge clk) begin
    if (enable) begin
      send_beat1 <= packed_last && packed_more[1];
      send_beat2 <= send_beat1 && send_more2;
      send_beat3 <= send_beat2 && send_more3;
      if (packed_last) begin
        send_more2 <= packed_more[2];
        send_more3 <= packed_more[3];
      end
    end
  end

  // Form the next output beat
  // Beat 0 is taken from the buffer input, because group 3 lands in it in the same cycle.
  logic [511:0] beat_data;

  always_comb begin
    beat_data = '0;
    if (packed_last) begin
      beat_data = line_next[0];
    end
    if (send_beat1) begin
      beat_data = beat_data | line[1];
    end
    if (send_beat2) begin
      beat_data = beat_data | line[2];
    end
    if (send_beat3) begin
      beat_data = beat_data | line[3];
    end
  end

  // Register the output beat
  always_ff @(posedge clk) begin
    if (enable) begin
      out_valid <= packed_last || send_beat1 || send_beat2 || send_beat3;
      out_beat <= {send_beat2 || send_beat3, send_beat1 || send_beat3};
      out_last <= packed_last ? !packed_more[1] : send_beat1 ? !send_more2 : send_beat2 ? !send_more3 : 1'b1;
      out_data <= beat_data;
    end
  end

endmodule
