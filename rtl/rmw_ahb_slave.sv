// AHB-Lite slave port

module rmw_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_in_reset,
  input  logic        mirror_valid,
  output logic [9:0]  access_index,
  output logic        write_strobe,
  output logic        read_enable,
  output logic        decode_error
);

  logic       accept;
  logic [9:0] address_index;
  logic       core_register;
  logic       mirror_register;
  logic       listed_register;
  logic       unlisted_access;

  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_index;
  logic       ready_q;
  logic       resp_q;

  // Decode the address phase
  assign accept = hsel & htrans[1] & hready;
  assign address_index = haddr[11:2];
  assign mirror_register = (address_index == 10'd6) || (address_index[9:2] == 8'd2);
  assign core_register = mirror_register || (address_index == 10'd3);
  assign listed_register = (address_index <= 10'd6) || (address_index[9:2] == 8'd2);
  assign unlisted_access = accept && !listed_register;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_index <= 10'd0;
    end else if (ready_q) begin
      phase_valid <= accept;
      if (accept) begin
        phase_write <= hwrite;
        phase_index <= address_index;
      end
    end
  end

  // Response: OKAY, wait for a fresh mirror, or two-cycle ERROR
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ready_q <= 1'b1;
      resp_q <= 1'b0;
    end else if (ready_q) begin
      if (unlisted_access || (accept && core_register && core_in_reset)) begin
        ready_q <= 1'b0;
        resp_q <= 1'b1;
      end else if (accept && mirror_register && !hwrite && !mirror_valid) begin
        ready_q <= 1'b0;
        resp_q <= 1'b0;
      end else begin
        ready_q <= 1'b1;
        resp_q <= 1'b0;
      end
    end else if (resp_q) begin
      ready_q <= 1'b1;
    end else if (core_in_reset) begin
      resp_q <= 1'b1;
    end else if (mirror_valid) begin
      ready_q <= 1'b1;
    end
  end

  assign hreadyout = ready_q;
  assign hresp = resp_q;
  assign access_index = phase_index;
  assign write_strobe = phase_valid & phase_write & ready_q & ~resp_q;
  assign read_enable = phase_valid & ~phase_write & ready_q & ~resp_q;
  assign decode_error = ready_q & unlisted_access;

endmodule
