// Fabric register file

module rmw_registers (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [9:0]   access_index,
  input  logic         write_strobe,
  input  logic         read_enable,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic [31:0]  clear_color,
  output logic [3:0]   retry_limit,
  output logic         config_pending,
  input  logic         config_taken,
  input  logic         config_missing,
  output logic         fill_command,
  output logic         clear_command,
  input  logic         clear_outstanding,
  input  logic         ready_seen,
  input  logic         tag_valid,
  input  logic         fill_outstanding,
  input  logic         core_in_reset,
  input  logic         bist_busy_seen,
  input  logic         bist_done_seen,
  input  logic         bist_fail_seen,
  input  logic [138:0] mirror,
  input  logic         mirror_loaded,
  input  logic         decode_error,
  output logic         mirror_valid
);

  localparam logic [31:0] ID_VALUE = 32'h524D_5703;
  localparam logic [3:0] RETRY_LIMIT_RESET = 4'd3;

  logic [31:0] clear_color_q;
  logic [3:0]  retry_limit_q;
  logic        pending_q;
  logic [2:0]  sticky_q;
  logic [2:0]  sticky_clear;
  logic [2:0]  sticky_set;
  logic        mirror_valid_q;
  logic        write_clear_color;
  logic        write_retry_limit;
  logic        write_sticky;
  logic [31:0] status;
  logic [31:0] replay;
  logic [31:0] read_data;

  assign write_clear_color = write_strobe && (access_index == 10'd1);
  assign write_retry_limit = write_strobe && (access_index == 10'd2);
  assign write_sticky = write_strobe && (access_index == 10'd5);
  assign fill_command = write_strobe && (access_index == 10'd3) && hwdata[0];
  assign clear_command = write_strobe && (access_index == 10'd3) && hwdata[1];

  // Configuration
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_color_q <= 32'd0;
    end else if (write_clear_color) begin
      clear_color_q <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      retry_limit_q <= RETRY_LIMIT_RESET;
    end else if (write_retry_limit) begin
      retry_limit_q <= hwdata[3:0];
    end
  end

  // Send the configuration after each write and while the core has none
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending_q <= 1'b1;
    end else if (write_clear_color || write_retry_limit || config_missing) begin
      pending_q <= 1'b1;
    end else if (config_taken) begin
      pending_q <= 1'b0;
    end
  end

  // Sticky status, a new event wins over a clear
  assign sticky_clear = write_sticky ? hwdata[2:0] : 3'b000;
  assign sticky_set = {decode_error, mirror_loaded ? mirror[138:137] : 2'b00};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      sticky_q <= 3'b000;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
    end
  end

  // Mirror holds values from the running core only
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mirror_valid_q <= 1'b0;
    end else if (core_in_reset) begin
      mirror_valid_q <= 1'b0;
    end else if (mirror_loaded) begin
      mirror_valid_q <= 1'b1;
    end
  end

  // Read
  assign status = {24'd0, clear_outstanding, bist_fail_seen, bist_done_seen, bist_busy_seen, core_in_reset,
                   fill_outstanding, tag_valid, ready_seen};
  assign replay = {14'd0, mirror[136:135], 7'd0, mirror[134], 2'd0, mirror[133:128]};

  always_comb begin
    case (access_index)
      10'd0: read_data = ID_VALUE;
      10'd1: read_data = clear_color_q;
      10'd2: read_data = {28'd0, retry_limit_q};
      10'd4: read_data = status;
      10'd5: read_data = {29'd0, sticky_q};
      10'd6: read_data = replay;
      10'd8: read_data = mirror[31:0];
      10'd9: read_data = mirror[63:32];
      10'd10: read_data = mirror[95:64];
      10'd11: read_data = mirror[127:96];
      default: read_data = 32'd0;
    endcase
  end

  assign hrdata = read_enable ? read_data : 32'd0;
  assign clear_color = clear_color_q;
  assign retry_limit = retry_limit_q;
  assign config_pending = pending_q;
  assign mirror_valid = mirror_valid_q;

endmodule
