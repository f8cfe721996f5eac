// AHB-Lite bench master

module rmw_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  import rmw_tb_pkg::*;

  localparam bit [1:0] IDLE = 2'd0;
  localparam bit [1:0] BUSY = 2'd1;
  localparam bit [1:0] NONSEQ = 2'd2;

  realtime drive_delay = 0.1;
  bit checking = 0;
  bit noise_in_reset = 0;
  int wait_limit = 0;
  int transfers = 0;
  int errors_seen = 0;
  int waits_seen = 0;

  // bus state seen by the monitor
  bit phase_active = 0;
  bit reset_seen = 0;
  bit previous_ready = 1;
  bit previous_resp = 0;

  // another slave of the bus holding hready low
  bit other_wait = 0;

  assign hready = hreadyout & ~other_wait;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // random address phases while the fabric is in reset, and an idle bus once it ends
  bit noise_on_bus = 0;
  always @(posedge hclk) begin
    #(drive_delay);
    if (noise_on_bus && hresetn) begin
      hsel = 0;
      htrans = IDLE;
      noise_on_bus = 0;
    end
    if (noise_in_reset && !hresetn) begin
      noise_on_bus = 1;
      hsel = $urandom();
      haddr = $urandom();
      htrans = $urandom();
      hwrite = $urandom();
      hwdata = $urandom();
    end
  end

  task automatic next_cycle();
    @(posedge hclk);
    #(drive_delay);
  endtask

  // one transfer: address phase in the current cycle, then its data phase
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error, output int waits,
                          input bit [2:0] size = 3'd2, input bit [1:0] kind = NONSEQ, input bit select = 1);
    noise_on_bus = 0;
    hsel = select;
    haddr = address;
    htrans = kind;
    hwrite = write;
    hsize = size;
    next_cycle();
    phase_active = select && kind[1];
    hsel = 0;
    htrans = IDLE;
    haddr = $urandom();
    hwrite = $urandom();
    hwdata = write ? wdata : $urandom();
    error = 0;
    waits = 0;
    rdata = 0;

    // wait for the end of the data phase
    forever begin
      @(negedge hclk);
      if (hreadyout) begin
        rdata = hrdata;
        if (hresp) error = 1;
        break;
      end
      if (hresp) error = 1;
      else waits++;
      if (waits > 64) begin
        env.error($sformatf("ahb: transfer to %03h stalls", address));
        break;
      end
      next_cycle();
    end
    transfers++;
    if (error) errors_seen++;
    waits_seen += waits;
    next_cycle();
    phase_active = 0;
    hwdata = $urandom();
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] rdata;
    bit error;
    int waits;
    transfer(1, address, value, rdata, error, waits);
    if (error) env.error($sformatf("ahb: write %03h got ERROR", address));
    if (waits > wait_limit) env.error($sformatf("ahb: write %03h took %0d wait states", address, waits));
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    int waits;
    transfer(0, address, 0, value, error, waits);
    if (error) env.error($sformatf("ahb: read %03h got ERROR", address));
    if (waits > wait_limit) env.error($sformatf("ahb: read %03h took %0d wait states", address, waits));
  endtask

  task automatic read_check(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1,
                            input string name = "");
    bit [31:0] value;
    read(address, value);
    env.check((value & mask) == (expected & mask),
              $sformatf("ahb: %s at %03h reads %08h, expected %08h (mask %08h)", name, address, value, expected, mask));
  endtask

  // expect a two-cycle ERROR
  task automatic expect_error(input bit write, input bit [11:0] address, input bit [31:0] value = 0);
    bit [31:0] rdata;
    bit error;
    int waits;
    transfer(write, address, value, rdata, error, waits);
    env.check(error, $sformatf("ahb: %s %03h in core reset got OKAY", write ? "write" : "read", address));
  endtask

  // back to back transfers, each address phase in the data phase of the one before
  task automatic burst(input bit write[$], input bit [11:0] address[$], input bit [31:0] wdata[$],
                       output bit [31:0] rdata[$]);
    int count;
    count = address.size();
    rdata.delete();
    for (int k = 0; k <= count; k++) begin
      if (k < count) begin
        hsel = 1;
        haddr = address[k];
        htrans = NONSEQ;
        hwrite = write[k];
        hsize = 3'($urandom_range(0, 2));
      end else begin
        hsel = 0;
        htrans = IDLE;
      end
      if (k > 0) hwdata = write[k-1] ? wdata[k-1] : $urandom();
      phase_active = (k > 0);
      @(negedge hclk);
      if (k > 0) begin
        rdata.push_back(hrdata);
        if (!hreadyout || hresp) env.error($sformatf("ahb: burst transfer to %03h not OKAY at once", address[k-1]));
      end
      next_cycle();
    end
    phase_active = 0;
    transfers += count;
  endtask

  // back-to-back transfers, then STATUS reads until bit stop_bit reads 0, then the after reads
  task automatic pipeline(input bit write[$], input bit [11:0] address[$], input bit [31:0] wdata[$],
                          input int stop_bit, input int limit, input bit [11:0] after[$],
                          output bit [31:0] rdata[$], output bit [11:0] raddress[$], output longint rcycle[$]);
    bit [11:0] queue_address[$];
    bit queue_write[$];
    bit [31:0] queue_wdata[$];
    bit phase_write;
    bit [31:0] phase_wdata;
    bit [11:0] phase_address;
    bit polling;
    bit draining;
    int polls;
    queue_address = address;
    queue_write = write;
    queue_wdata = wdata;
    rdata.delete();
    raddress.delete();
    rcycle.delete();
    polling = 0;
    draining = 0;
    polls = 0;

    // start in the first half of an hclk cycle, after its edge, so that each address phase is sampled once
    if (hclk !== 1'b1) next_cycle();
    else #(0.01);
    phase_active = 0;
    noise_on_bus = 0;
    forever begin
      bit next_valid;
      bit [11:0] next_address;
      bit next_write;
      bit [31:0] next_wdata;

      // choose the next address phase
      next_valid = 0;
      if (queue_address.size() > 0) begin
        next_valid = 1;
        next_address = queue_address.pop_front();
        next_write = queue_write.pop_front();
        next_wdata = queue_wdata.pop_front();
      end else if (!draining && stop_bit >= 0 && polls < limit) begin
        polling = 1;
        next_valid = 1;
        next_address = 12'h010;
        next_write = 0;
        next_wdata = 0;
        polls++;
      end
      if (next_valid) begin
        hsel = 1;
        haddr = next_address;
        htrans = NONSEQ;
        hwrite = next_write;
        hsize = 3'd2;
      end else begin
        hsel = 0;
        htrans = IDLE;
      end
      if (phase_active) hwdata = phase_write ? phase_wdata : $urandom();

      // data phase of the transfer before
      @(negedge hclk);
      if (phase_active) begin
        if (!hreadyout || hresp) env.error($sformatf("ahb: pipelined transfer to %03h not OKAY at once", phase_address));
        rdata.push_back(phase_write ? 32'd0 : hrdata);
        raddress.push_back(phase_address);
        rcycle.push_back(env.cycle);
        if (polling && !phase_write && phase_address == 12'h010 && !hrdata[stop_bit] && !draining) begin
          draining = 1;
          foreach (after[i]) begin
            queue_address.push_back(after[i]);
            queue_write.push_back(0);
            queue_wdata.push_back(0);
          end
        end
      end
      if (!next_valid && (queue_address.size() == 0)) begin
        next_cycle();
        phase_active = 0;
        break;
      end
      phase_active = next_valid;
      phase_write = next_write;
      phase_wdata = next_wdata;
      phase_address = next_address;
      next_cycle();
    end
    transfers += rdata.size();
    hwdata = $urandom();
  endtask

  // the response a transfer of a sequence got, against the one it must get
  function automatic void judge(bus_request request, bus_reply reply);
    string what;
    string got;
    what = "read";
    if (request.write) what = "write";
    what = $sformatf("ahb: %s %03h", what, request.address);
    got = "OKAY";
    if (reply.error) got = "ERROR";
    got = $sformatf("%s after %0d wait states, %0d ERROR cycles", got, reply.waits, reply.error_cycles);
    case (request.response)
      RESPONSE_OKAY:
        env.check(!reply.error && reply.waits <= wait_limit, $sformatf("%s gets %s, expected OKAY", what, got));
      RESPONSE_WAIT:
        env.check(!reply.error, $sformatf("%s gets %s, expected OKAY", what, got));
      RESPONSE_REFUSED:
        env.check(reply.error && reply.error_cycles == 2, $sformatf("%s gets %s, expected ERROR", what, got));
      RESPONSE_DECODE: begin
        env.check(reply.error && reply.error_cycles == 2 && reply.waits == 0,
                  $sformatf("%s gets %s, expected a decode ERROR", what, got));
        env.check(reply.error_data == 0, $sformatf("%s: hrdata %08h during the ERROR", what, reply.error_data));
      end
      default: ;
    endcase
  endfunction

  // Transfers back to back. Each address phase is held while hready is low, and a request marked cancel that
  // meets the first cycle of an ERROR turns to IDLE in the second, as AHB-Lite allows. A request's hold is the
  // number of cycles that another slave keeps hready low while it is shown.
  task automatic transfer_list(input bus_request requests[$], output bus_reply replies[$]);
    bus_reply reply;
    int pending[$];
    int holds[$];
    int current;
    int shown;
    bit cancel_now;
    bit done;
    replies.delete();
    foreach (requests[i]) begin
      reply = '{default: 0};
      replies.push_back(reply);
      pending.push_back(i);
      holds.push_back(requests[i].hold);
    end
    current = -1;
    cancel_now = 0;
    done = 0;
    noise_on_bus = 0;
    if (hclk !== 1'b1) next_cycle();
    else #(0.01);

    while (!done) begin
      // address phase of the next request
      shown = (pending.size() > 0 && !cancel_now) ? pending[0] : -1;
      if (shown >= 0) begin
        hsel = requests[pending[0]].select;
        haddr = requests[pending[0]].address;
        htrans = requests[pending[0]].kind;
        hwrite = requests[pending[0]].write;
        hsize = requests[pending[0]].size;
      end else begin
        hsel = 0;
        htrans = IDLE;
        haddr = $urandom();
        hwrite = $urandom();
      end
      other_wait = current < 0 && pending.size() > 0 && holds[pending[0]] > 0;
      if (other_wait) holds[pending[0]]--;
      cancel_now = 0;
      phase_active = current >= 0 && requests[current].select && requests[current].kind[1];
      if (current >= 0) hwdata = requests[current].write ? requests[current].wdata : $urandom();

      // data phase of the request before
      @(negedge hclk);
      if (current >= 0) begin
        if (hresp) begin
          reply.error = 1;
          reply.error_cycles++;
          reply.error_data |= hrdata;
        end else if (!hreadyout) begin
          reply.waits++;
        end else begin
          reply.rdata = hrdata;
        end
        if (reply.waits > 64) begin
          env.error($sformatf("ahb: transfer to %03h stalls", requests[current].address));
          break;
        end
      end

      // end of the data phase, and the address phase sampled
      if (hready) begin
        if (current >= 0) begin
          replies[current] = reply;
          judge(requests[current], reply);
          transfers++;
          if (reply.error) errors_seen++;
          waits_seen += reply.waits;
        end
        current = -1;
        if (shown >= 0) begin
          current = pending.pop_front();
          reply = '{default: 0};
        end else if (pending.size() == 0) begin
          done = 1;
        end
      end else if (current >= 0 && hresp && pending.size() > 0 && requests[pending[0]].cancel) begin
        replies[pending[0]].cancelled = 1;
        void'(pending.pop_front());
        cancel_now = 1;
      end
      next_cycle();
    end
    hsel = 0;
    htrans = IDLE;
    other_wait = 0;
    phase_active = 0;
    hwdata = $urandom();
  endtask

  // one address phase in the current cycle, nothing held
  task automatic address_phase(input bit write, input bit [11:0] address, input bit [1:0] kind = NONSEQ);
    noise_on_bus = 0;
    hsel = 1;
    haddr = address;
    htrans = kind;
    hwrite = write;
    hsize = 3'd2;
  endtask

  task automatic bus_idle();
    hsel = 0;
    htrans = IDLE;
    haddr = $urandom();
    phase_active = 0;
    other_wait = 0;
  endtask

  task automatic idle(int cycles);
    hsel = 0;
    htrans = IDLE;
    repeat (cycles) next_cycle();
  endtask

  // bus monitor: ERROR in two cycles, idle bus ready and OKAY
  always @(negedge hclk) begin
    if (checking && hresetn && !reset_seen) begin
      if (hreadyout && hresp && !(!previous_ready && previous_resp))
        env.error("ahb: ERROR second cycle without a first");
      if (!previous_ready && previous_resp && !(hreadyout && hresp))
        env.error("ahb: ERROR response not two cycles");
      if (!phase_active && (!hreadyout || hresp))
        env.error($sformatf("ahb: hreadyout %0d hresp %0d with no transfer", hreadyout, hresp));
    end
    if (checking && reset_seen && !hresetn)
      env.check(hreadyout === 1'b1 && hresp === 1'b0, "ahb: outputs not idle in fabric reset");
    previous_ready = hreadyout;
    previous_resp = hresp;
  end

  // outputs idle from the second cycle after the reset edge
  bit reset_edge = 0;
  always @(posedge hclk) begin
    reset_seen <= reset_edge && !hresetn;
    reset_edge <= !hresetn;
  end

endmodule
