// Compressed tile format reference

package rmw_format_pkg;

  typedef bit [2047:0] line_t;
  typedef bit [255:0] enables_t;

  // width in bits of a channel code
  function automatic int code_width(bit [1:0] code);
    case (code)
      2'd0: return 0;
      2'd1: return 2;
      2'd2: return 4;
      default: return 8;
    endcase
  endfunction

  // beats that a stored state uses on the read return
  function automatic int used_beats(bit [3:0] state);
    if (state == 0) return 0;
    if (state <= 4) return int'(state);
    if (state == 5) return 4;
    return 0;
  endfunction

  function automatic bit [3:0] used_mask(bit [3:0] state);
    case (used_beats(state))
      0: return 4'b0000;
      1: return 4'b0001;
      2: return 4'b0011;
      3: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  // beats of a write for a state that the block writes
  function automatic int write_beats(bit [3:0] state);
    if (state >= 1 && state <= 4) return int'(state);
    return 4;
  endfunction

  function automatic bit [31:0] pixel(line_t pixels, int p);
    return pixels[32*p +: 32];
  endfunction

  function automatic bit [511:0] beat_of(line_t line, int b);
    return line[512*b +: 512];
  endfunction

  // read a field of 0 to 8 bits, zero past the line end
  function automatic bit [7:0] field(line_t line, int offset, int width);
    bit [2063:0] wide;
    bit [7:0] value;
    wide = {16'd0, line};
    value = wide[offset +: 8];
    return (width == 0) ? 8'd0 : (value & 8'((9'd1 << width) - 1));
  endfunction

  // decode a stored line by its state
  function automatic line_t decode(line_t line, bit [3:0] state, bit [31:0] clear_color);
    line_t pixels;
    line_t used;
    int width[4];
    int start[4];
    int total;
    int group_base;
    bit [7:0] base;
    pixels = '0;
    if (state == 0) begin
      for (int p = 0; p < 64; p++) pixels[32*p +: 32] = clear_color;
      return pixels;
    end
    if (state == 5) return line;
    if (state > 5) return '0;

    // keep only the beats that the state uses
    used = '0;
    for (int b = 0; b < int'(state); b++) used[512*b +: 512] = line[512*b +: 512];

    total = 0;
    for (int c = 0; c < 4; c++) begin
      width[c] = code_width(used[2*c +: 2]);
      start[c] = 16 * total;
      total += width[c];
    end
    for (int g = 0; g < 4; g++) begin
      group_base = 64 + 16 * total * g;
      for (int c = 0; c < 4; c++) begin
        base = used[8*c + 8 +: 8];
        for (int i = 0; i < 16; i++)
          pixels[32*(16*g + i) + 8*c +: 8] = base + field(used, group_base + start[c] + width[c] * i, width[c]);
      end
    end
    return pixels;
  endfunction

  // merge write bytes over old bytes
  function automatic line_t merge(line_t old, line_t data, enables_t enables);
    line_t result;
    for (int k = 0; k < 256; k++) result[8*k +: 8] = enables[k] ? data[8*k +: 8] : old[8*k +: 8];
    return result;
  endfunction

  // encode merged pixels into a stored line and state
  function automatic void encode(input line_t pixels, output line_t line, output bit [3:0] state);
    bit [7:0] low[4];
    bit [7:0] high[4];
    bit [7:0] value;
    bit [1:0] code[4];
    int width[4];
    int start[4];
    int total;
    int group_base;
    int offset;
    int range;
    int beats;
    bit [7:0] delta;

    for (int c = 0; c < 4; c++) begin
      low[c] = 8'hff;
      high[c] = 8'h00;
      for (int p = 0; p < 64; p++) begin
        value = pixels[32*p + 8*c +: 8];
        if (value < low[c]) low[c] = value;
        if (value > high[c]) high[c] = value;
      end
    end

    // choose widths
    total = 0;
    for (int c = 0; c < 4; c++) begin
      range = int'(high[c]) - int'(low[c]);
      if (range == 0) code[c] = 2'd0;
      else if (range < 4) code[c] = 2'd1;
      else if (range < 16) code[c] = 2'd2;
      else code[c] = 2'd3;
      width[c] = code_width(code[c]);
      start[c] = 16 * total;
      total += width[c];
    end

    if (total > 28) begin
      line = pixels;
      state = 4'd5;
      return;
    end

    // pack header and deltas
    line = '0;
    for (int c = 0; c < 4; c++) begin
      line[2*c +: 2] = code[c];
      line[8*c + 8 +: 8] = low[c];
    end
    for (int g = 0; g < 4; g++) begin
      group_base = 64 + 16 * total * g;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          delta = pixels[32*(16*g + i) + 8*c +: 8] - low[c];
          offset = group_base + start[c] + width[c] * i;
          for (int k = 0; k < width[c]; k++) line[offset + k] = delta[k];
        end
      end
    end
    beats = (64 + 64 * total + 511) / 512;
    state = 4'(beats);
  endfunction

  // line as the data array receives it: unused beats zero
  function automatic line_t written_line(line_t line, bit [3:0] state);
    line_t result;
    result = '0;
    for (int b = 0; b < write_beats(state); b++) result[512*b +: 512] = line[512*b +: 512];
    return result;
  endfunction

endpackage
