--- a/design.json
+++ b/design.json
@@ -11,7 +11,7 @@
   "bench": {"top": "mauve_rmw_tb",
             "files": ["tb/rmw_format_pkg.sv", "tb/rmw_tb_pkg.sv", "tb/rmw_ahb_master.sv", "tb/rmw_tag_pipeline.sv", "tb/rmw_data_array.sv", "tb/mauve_rmw_tb.sv"],
             "inc": [], "data": ["tests/cases/codec_vectors.hex"], "seconds": 4,
-            "plusargs": ["+test=workload", "+test=codec,same_tile", "+test=poison", "+test=abort", "+test=resets +verilator+rand+reset+2", "+test=clear_resets,clear_first_access +verilator+rand+reset+2", "+test=ahb,clear_id,clear_in_reset,clear_fill,clear_bist", "+test=protocol,clear_traffic,clear_repeat", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=bist_fault +stuck_macro=u_jb_ram +stuck_bit=5 +stuck_value=1"]},
+            "plusargs": ["+test=workload", "+test=codec,same_tile", "+test=poison,decode_map", "+test=abort,decode_sticky", "+test=resets,decode_resets +verilator+rand+reset+2", "+test=clear_resets,clear_first_access,decode_meets +verilator+rand+reset+2", "+test=ahb,clear_id,clear_in_reset,clear_fill,clear_bist", "+test=protocol,clear_traffic,clear_repeat", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=bist_fault +stuck_macro=u_jb_ram +stuck_bit=5 +stuck_value=1"]},
   "spec": "doc/interface.rst",
   "model": "model/mauve_model.py",
   "macros": ["fakeram7_64x256", "fakeram7_256x32", "fakeram7_128x64"],
--- a/tb/rmw_tb_pkg.sv
+++ b/tb/rmw_tb_pkg.sv
@@ -120,6 +120,41 @@
     endfunction
   endclass
 
+  // registers at haddr[11:2] 0 to 11, except 7
+  function automatic bit listed_offset(bit [11:0] address);
+    return address[11:2] <= 10'd11 && address[11:2] != 10'd7;
+  endfunction
+
+  // one AHB-Lite transfer of a sequence and the response it must get
+  typedef enum int {
+    RESPONSE_OKAY,
+    RESPONSE_WAIT,
+    RESPONSE_REFUSED,
+    RESPONSE_DECODE,
+    RESPONSE_ANY
+  } response_t;
+
+  typedef struct {
+    bit write;
+    bit [11:0] address;
+    bit [31:0] wdata;
+    bit [2:0] size;
+    bit [1:0] kind;
+    bit select;
+    bit cancel;
+    int hold;
+    response_t response;
+  } bus_request;
+
+  typedef struct {
+    bit error;
+    bit cancelled;
+    int waits;
+    int error_cycles;
+    bit [31:0] rdata;
+    bit [31:0] error_data;
+  } bus_reply;
+
   // handle tests kept out of compound conditions, which the simulator folds wrongly
   function automatic bit none(rmw_job job);
     return job == null;
@@ -214,6 +249,7 @@
     longint abort_extra;
     bit sticky_limit;
     bit sticky_protocol;
+    bit sticky_decode;
     bit sticky_unsure;
     longint last_protocol;
     longint last_limit;
@@ -242,6 +278,7 @@
       clear_counters();
       sticky_limit = 0;
       sticky_protocol = 0;
+      sticky_decode = 0;
       sticky_unsure = 0;
       last_protocol = -1000;
       last_limit = -1000;
--- a/tb/rmw_ahb_master.sv
+++ b/tb/rmw_ahb_master.sv
@@ -34,7 +34,10 @@
   bit previous_ready = 1;
   bit previous_resp = 0;
 
-  assign hready = hreadyout;
+  // another slave of the bus holding hready low
+  bit other_wait = 0;
+
+  assign hready = hreadyout & ~other_wait;
 
   initial begin
     hsel = 0;
@@ -270,6 +273,144 @@
     hwdata = $urandom();
   endtask
 
+  // the response a transfer of a sequence got, against the one it must get
+  function automatic void judge(bus_request request, bus_reply reply);
+    string what;
+    string got;
+    what = "read";
+    if (request.write) what = "write";
+    what = $sformatf("ahb: %s %03h", what, request.address);
+    got = "OKAY";
+    if (reply.error) got = "ERROR";
+    got = $sformatf("%s after %0d wait states, %0d ERROR cycles", got, reply.waits, reply.error_cycles);
+    case (request.response)
+      RESPONSE_OKAY:
+        env.check(!reply.error && reply.waits <= wait_limit, $sformatf("%s gets %s, expected OKAY", what, got));
+      RESPONSE_WAIT:
+        env.check(!reply.error, $sformatf("%s gets %s, expected OKAY", what, got));
+      RESPONSE_REFUSED:
+        env.check(reply.error && reply.error_cycles == 2, $sformatf("%s gets %s, expected ERROR", what, got));
+      RESPONSE_DECODE: begin
+        env.check(reply.error && reply.error_cycles == 2 && reply.waits == 0,
+                  $sformatf("%s gets %s, expected a decode ERROR", what, got));
+        env.check(reply.error_data == 0, $sformatf("%s: hrdata %08h during the ERROR", what, reply.error_data));
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // Transfers back to back. Each address phase is held while hready is low, and a request marked cancel that
+  // meets the first cycle of an ERROR turns to IDLE in the second, as AHB-Lite allows. A request's hold is the
+  // number of cycles that another slave keeps hready low while it is shown.
+  task automatic transfer_list(input bus_request requests[$], output bus_reply replies[$]);
+    bus_reply reply;
+    int pending[$];
+    int holds[$];
+    int current;
+    int shown;
+    bit cancel_now;
+    bit done;
+    replies.delete();
+    foreach (requests[i]) begin
+      reply = '{default: 0};
+      replies.push_back(reply);
+      pending.push_back(i);
+      holds.push_back(requests[i].hold);
+    end
+    current = -1;
+    cancel_now = 0;
+    done = 0;
+    noise_on_bus = 0;
+    if (hclk !== 1'b1) next_cycle();
+    else #(0.01);
+
+    while (!done) begin
+      // address phase of the next request
+      shown = (pending.size() > 0 && !cancel_now) ? pending[0] : -1;
+      if (shown >= 0) begin
+        hsel = requests[pending[0]].select;
+        haddr = requests[pending[0]].address;
+        htrans = requests[pending[0]].kind;
+        hwrite = requests[pending[0]].write;
+        hsize = requests[pending[0]].size;
+      end else begin
+        hsel = 0;
+        htrans = IDLE;
+        haddr = $urandom();
+        hwrite = $urandom();
+      end
+      other_wait = current < 0 && pending.size() > 0 && holds[pending[0]] > 0;
+      if (other_wait) holds[pending[0]]--;
+      cancel_now = 0;
+      phase_active = current >= 0 && requests[current].select && requests[current].kind[1];
+      if (current >= 0) hwdata = requests[current].write ? requests[current].wdata : $urandom();
+
+      // data phase of the request before
+      @(negedge hclk);
+      if (current >= 0) begin
+        if (hresp) begin
+          reply.error = 1;
+          reply.error_cycles++;
+          reply.error_data |= hrdata;
+        end else if (!hreadyout) begin
+          reply.waits++;
+        end else begin
+          reply.rdata = hrdata;
+        end
+        if (reply.waits > 64) begin
+          env.error($sformatf("ahb: transfer to %03h stalls", requests[current].address));
+          break;
+        end
+      end
+
+      // end of the data phase, and the address phase sampled
+      if (hready) begin
+        if (current >= 0) begin
+          replies[current] = reply;
+          judge(requests[current], reply);
+          transfers++;
+          if (reply.error) errors_seen++;
+          waits_seen += reply.waits;
+        end
+        current = -1;
+        if (shown >= 0) begin
+          current = pending.pop_front();
+          reply = '{default: 0};
+        end else if (pending.size() == 0) begin
+          done = 1;
+        end
+      end else if (current >= 0 && hresp && pending.size() > 0 && requests[pending[0]].cancel) begin
+        replies[pending[0]].cancelled = 1;
+        void'(pending.pop_front());
+        cancel_now = 1;
+      end
+      next_cycle();
+    end
+    hsel = 0;
+    htrans = IDLE;
+    other_wait = 0;
+    phase_active = 0;
+    hwdata = $urandom();
+  endtask
+
+  // one address phase in the current cycle, nothing held
+  task automatic address_phase(input bit write, input bit [11:0] address, input bit [1:0] kind = NONSEQ);
+    noise_on_bus = 0;
+    hsel = 1;
+    haddr = address;
+    htrans = kind;
+    hwrite = write;
+    hsize = 3'd2;
+  endtask
+
+  task automatic bus_idle();
+    hsel = 0;
+    htrans = IDLE;
+    haddr = $urandom();
+    phase_active = 0;
+    other_wait = 0;
+  endtask
+
   task automatic idle(int cycles);
     hsel = 0;
     htrans = IDLE;
--- a/tb/mauve_rmw_tb.sv
+++ b/tb/mauve_rmw_tb.sv
@@ -16,7 +16,7 @@
   localparam bit [11:0] REG_CNT_ABORT = 12'h024;
   localparam bit [11:0] REG_CNT_REPLAY = 12'h028;
   localparam bit [11:0] REG_CNT_PROTOCOL = 12'h02C;
-  localparam bit [31:0] ID_VALUE = 32'h524D5702;
+  localparam bit [31:0] ID_VALUE = 32'h524D5703;
 
   // STATUS bits
   localparam int ST_READY = 0;
@@ -229,11 +229,6 @@
   always @(posedge clk) env.cycle++;
   always @(posedge hclk) hcycle++;
 
-  // stop at the first burst of errors
-  always @(negedge clk) begin
-    if (env.errors >= max_errors) finish_run();
-  end
-
   // rmw_ready against the bench's expectation, once steady
   always @(negedge clk) begin
     if (ready_checking) begin
@@ -460,6 +455,7 @@
     hresetn = 1;
     env.sticky_limit = 0;
     env.sticky_protocol = 0;
+    env.sticky_decode = 0;
   endtask
 
   // configuration reaches the core within CONFIG_HCLK cycles
@@ -553,14 +549,17 @@
     read_counter(REG_STICKY, value);
     if (env.sticky_unsure) begin
       // events just before a core reset may miss STICKY
-      env.check(value[31:2] == 0 && (!value[1] || env.sticky_protocol) && (!value[0] || env.sticky_limit),
-                $sformatf("%s: STICKY %08h, expected at most %0d%0d", what, value, env.sticky_protocol, env.sticky_limit));
+      env.check(value[31:3] == 0 && value[2] == env.sticky_decode && (!value[1] || env.sticky_protocol) &&
+                (!value[0] || env.sticky_limit),
+                $sformatf("%s: STICKY %08h, expected %0d and at most %0d%0d", what, value, env.sticky_decode,
+                          env.sticky_protocol, env.sticky_limit));
       env.sticky_protocol = value[1];
       env.sticky_limit = value[0];
       env.sticky_unsure = 0;
     end else begin
-      env.check(value == {30'd0, env.sticky_protocol, env.sticky_limit},
-                $sformatf("%s: STICKY %08h, expected %0d%0d", what, value, env.sticky_protocol, env.sticky_limit));
+      env.check(value == {29'd0, env.sticky_decode, env.sticky_protocol, env.sticky_limit},
+                $sformatf("%s: STICKY %08h, expected %0d%0d%0d", what, value, env.sticky_decode, env.sticky_protocol,
+                          env.sticky_limit));
     end
     read_counter(REG_REPLAY, value);
     env.check((value & ~32'h0000_003F) == 0, $sformatf("%s: REPLAY %08h while idle", what, value));
@@ -1057,12 +1056,13 @@
     // clear STICKY bit by bit
     u_ahb.write(REG_STICKY, 32'h1);
     env.sticky_limit = 0;
-    u_ahb.read_check(REG_STICKY, {30'd0, env.sticky_protocol, 1'b0}, '1, "STICKY after clearing POISON_LIMIT");
+    u_ahb.read_check(REG_STICKY, {29'd0, env.sticky_decode, env.sticky_protocol, 1'b0}, '1,
+                     "STICKY after clearing POISON_LIMIT");
     u_ahb.write(REG_STICKY, 32'h0);
-    u_ahb.read_check(REG_STICKY, {30'd0, env.sticky_protocol, 1'b0}, '1, "STICKY after writing 0");
+    u_ahb.read_check(REG_STICKY, {29'd0, env.sticky_decode, env.sticky_protocol, 1'b0}, '1, "STICKY after writing 0");
     u_ahb.write(REG_STICKY, 32'h2);
     env.sticky_protocol = 0;
-    u_ahb.read_check(REG_STICKY, 32'h0, '1, "STICKY after clearing PROTOCOL_ERROR");
+    u_ahb.read_check(REG_STICKY, {29'd0, env.sticky_decode, 2'b00}, '1, "STICKY after clearing PROTOCOL_ERROR");
 
     // a re-send inside a busy journal-read window is a protocol error
     note("re-send breaking the slot rule");
@@ -1427,7 +1427,7 @@
   endtask
 
   //--------------------------------------------------------------------------
-  // ahb: registers, reset values, RW1C, unmapped addresses, errors in core reset, fill and BIST
+  // ahb: registers, reset values, RW1C, unlisted offsets, errors in core reset, fill and BIST
 
   localparam bit [11:0] UNMAPPED[10] = '{12'h01C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h100,
                                         12'h400, 12'h7F8, 12'h800, 12'hFFC};
@@ -1537,7 +1537,8 @@
     u_ahb.wait_limit = 0;
     hcycles(8);
     expect_status(0, '1, "after reset");
-    foreach (UNMAPPED[i]) u_ahb.read_check(UNMAPPED[i], 0, '1, "unmapped address");
+    foreach (UNMAPPED[i]) add_transfer(0, UNMAPPED[i]);
+    run_transfers();
 
     // read-write registers
     note("read-write registers");
@@ -1551,13 +1552,14 @@
     end
 
     // writes that must not land
-    note("read-only and unmapped writes");
+    note("read-only and unlisted writes");
     u_ahb.write(REG_CLEAR_COLOR, 32'hC0FFEE11);
     u_ahb.write(REG_RETRY_LIMIT, 32'h6);
     u_ahb.write(REG_ID, 32'h0);
     u_ahb.write(REG_STATUS, 32'hFFFFFFFF);
     u_ahb.write(REG_STICKY, 32'hFFFFFFFF);
-    foreach (UNMAPPED[i]) u_ahb.write(UNMAPPED[i], 32'hFFFFFFFF);
+    foreach (UNMAPPED[i]) add_transfer(1, UNMAPPED[i], 32'hFFFFFFFF);
+    run_transfers();
     u_ahb.write(REG_REPLAY, 32'hFFFFFFFF);
     u_ahb.write(REG_CNT_POISON, 32'hFFFFFFFF);
     u_ahb.write(REG_CNT_ABORT, 32'hFFFFFFFF);
@@ -1567,9 +1569,14 @@
     u_ahb.read_check(REG_ID, ID_VALUE, '1, "ID after write");
     u_ahb.read_check(REG_CLEAR_COLOR, 32'hC0FFEE11, '1, "CLEAR_COLOR after other writes");
     u_ahb.read_check(REG_RETRY_LIMIT, 32'h6, '1, "RETRY_LIMIT after other writes");
-    u_ahb.read_check(REG_STICKY, 0, '1, "STICKY after writes");
+    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after writes");
+    u_ahb.write(REG_STICKY, 32'h4);
+    u_ahb.read_check(REG_STICKY, 0, '1, "STICKY after clearing DECODE_ERROR");
     expect_status(0, '1, "after writes");
-    foreach (UNMAPPED[i]) u_ahb.read_check(UNMAPPED[i], 0, '1, "unmapped address after write");
+    foreach (UNMAPPED[i]) add_transfer(0, UNMAPPED[i]);
+    run_transfers();
+    u_ahb.write(REG_STICKY, 32'h4);
+    env.sticky_decode = 0;
     u_ahb.read_check(REG_REPLAY, 0, '1, "REPLAY after write");
     u_ahb.read_check(REG_CNT_POISON, 0, '1, "CNT_POISON after write");
     u_ahb.read_check(REG_CNT_ABORT, 0, '1, "CNT_ABORT after write");
@@ -1593,7 +1600,7 @@
     // back-to-back transfers
     note("back-to-back transfers");
     write = '{1, 1, 0, 0, 0, 1, 0, 0};
-    address = '{REG_CLEAR_COLOR, REG_RETRY_LIMIT, REG_CLEAR_COLOR, REG_RETRY_LIMIT, REG_ID, REG_CLEAR_COLOR, REG_CLEAR_COLOR, 12'h050};
+    address = '{REG_CLEAR_COLOR, REG_RETRY_LIMIT, REG_CLEAR_COLOR, REG_RETRY_LIMIT, REG_ID, REG_CLEAR_COLOR, REG_CLEAR_COLOR, REG_COMMAND};
     wdata = '{32'hDEAD_BEEF, 32'h2, 0, 0, 0, 32'h0BAD_F00D, 0, 0};
     u_ahb.burst(write, address, wdata, rdata_list);
     env.check(rdata_list[2] == 32'hDEAD_BEEF && rdata_list[3] == 32'h2 && rdata_list[4] == ID_VALUE &&
@@ -1762,6 +1769,7 @@
     hresetn = 1;
     env.sticky_limit = 0;
     env.sticky_protocol = 0;
+    env.sticky_decode = 0;
     env.clear_color = 0;
     env.retry_limit = 3;
     fork
@@ -2122,6 +2130,11 @@
   bit [11:0] got_address[$];
   longint got_cycle[$];
 
+  // held transfers and their replies
+  bus_request bus_plan[$];
+  bus_request bus_sent[$];
+  bus_reply bus_got[$];
+
   function automatic void plan_clear();
     plan_write.delete();
     plan_address.delete();
@@ -2298,15 +2311,15 @@
   endtask
 
   //--------------------------------------------------------------------------
-  // clear_id: ID of revision 2, CLEAR_BUSY from reset, COMMAND decoding
+  // clear_id: ID of revision 3, CLEAR_BUSY from reset, COMMAND decoding
 
   task automatic test_clear_id();
     int fall;
-    bit [11:0] others[10] = '{REG_ID, REG_STATUS, REG_STICKY, REG_REPLAY, REG_CNT_POISON, REG_CNT_PROTOCOL, 12'h01C,
-                              12'h40C, 12'h80C, 12'hC0C};
+    bit [11:0] others[6] = '{REG_ID, REG_STATUS, REG_STICKY, REG_REPLAY, REG_CNT_POISON, REG_CNT_PROTOCOL};
+    bit [11:0] unlisted[4] = '{12'h01C, 12'h40C, 12'h80C, 12'hC0C};
     start_up($urandom(), 3);
     note("ID and STATUS");
-    u_ahb.read_check(REG_ID, 32'h524D5702, '1, "ID of revision 2");
+    u_ahb.read_check(REG_ID, 32'h524D5703, '1, "ID of revision 3");
     u_ahb.read_check(REG_ID, ID_VALUE, '1, "ID");
     expect_status(32'h03, '1, "after start-up");
     u_ahb.read_check(REG_COMMAND, 0, '1, "COMMAND reads 0");
@@ -2340,6 +2353,18 @@
       if (got_address[i] == REG_STATUS && !(i < plan_write.size() && plan_write[i]))
         env.check(got_data[i] == 32'h03, $sformatf("STATUS %08h after a write of %03h, expected 00000003", got_data[i],
                                                    got_address[i - 1]));
+
+    // and to unlisted offsets, which answer with ERROR
+    foreach (unlisted[i]) begin
+      add_transfer(1, unlisted[i], 32'hFFFF_FFFE);
+      add_transfer(0, REG_STATUS);
+    end
+    for (int k = 0; k < 8; k++) add_transfer(0, REG_STATUS);
+    run_transfers();
+    foreach (bus_sent[i])
+      if (bus_sent[i].address == REG_STATUS)
+        env.check(bus_got[i].rdata == 32'h03, $sformatf("STATUS %08h after a write of %03h, expected 00000003",
+                                                        bus_got[i].rdata, bus_sent[i > 0 ? i - 1 : 0].address));
     u_ahb.write(REG_CLEAR_COLOR, env.clear_color);
     u_ahb.write(REG_RETRY_LIMIT, 3);
 
@@ -2796,6 +2821,7 @@
     hresetn = 1;
     env.sticky_limit = 0;
     env.sticky_protocol = 0;
+    env.sticky_decode = 0;
   endtask
 
   // kind 0 core reset, 1 fabric reset, 2 both, starting offset hclk cycles after the write
@@ -3097,6 +3123,544 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // decode errors: unlisted offsets, DECODE_ERROR, and where they meet other transfers and resets
+
+  localparam bit [31:0] ID_REVISION_3 = 32'h524D5703;
+
+  // a transfer of the next sequence, its response given by the offset and the kind
+  function automatic void add_transfer(bit write, bit [11:0] address, bit [31:0] wdata = 0, bit cancel = 0,
+                                       bit [1:0] kind = 2'd2, bit select = 1, int hold = 0);
+    bus_request request;
+    request.write = write;
+    request.address = address;
+    request.wdata = wdata;
+    request.size = 3'($urandom_range(0, 2));
+    request.kind = kind;
+    request.select = select;
+    request.cancel = cancel;
+    request.hold = hold;
+    request.response = (select && kind[1] && !listed_offset(address)) ? RESPONSE_DECODE : RESPONSE_OKAY;
+    bus_plan.push_back(request);
+  endfunction
+
+  function automatic void expect_response(response_t response);
+    bus_plan[bus_plan.size() - 1].response = response;
+  endfunction
+
+  // an unlisted offset: word 7, 12 or the last, or any word from 12 on, at any byte
+  function automatic bit [11:0] unlisted_offset();
+    bit [9:0] index;
+    case ($urandom_range(0, 3))
+      0: index = 10'd7;
+      1: index = 10'd12;
+      2: index = 10'd1023;
+      default: index = 10'($urandom_range(13, 1022));
+    endcase
+    return {index, 2'($urandom())};
+  endfunction
+
+  // Run the planned sequence and follow STICKY through it. An accepted unlisted transfer sets DECODE_ERROR at the
+  // end of its address phase, and a STICKY write clears at the end of its data phase, which is the next address
+  // phase, so taking the transfers in order gives the set the last word when both meet.
+  task automatic run_transfers();
+    bit decode;
+    bit protocol;
+    bit limit;
+    bit [31:0] mask;
+    u_ahb.transfer_list(bus_plan, bus_got);
+    bus_sent = bus_plan;
+    bus_plan.delete();
+    decode = env.sticky_decode;
+    protocol = env.sticky_protocol;
+    limit = env.sticky_limit;
+    mask = env.sticky_unsure ? 32'hFFFF_FFFC : 32'hFFFF_FFFF;
+    foreach (bus_sent[i]) begin
+      bus_request request;
+      request = bus_sent[i];
+      if (bus_got[i].cancelled || !request.select || !request.kind[1]) continue;
+      if (request.address[11:2] == REG_STICKY[11:2] && !request.write && !bus_got[i].error)
+        env.check((bus_got[i].rdata & mask) == ({29'd0, decode, protocol, limit} & mask),
+                  $sformatf("STICKY read %0d of a sequence: %08h, expected %0d%0d%0d", i, bus_got[i].rdata, decode,
+                            protocol, limit));
+      if (request.address[11:2] == REG_STICKY[11:2] && request.write) begin
+        if (request.wdata[2]) decode = 0;
+        if (request.wdata[1]) protocol = 0;
+        if (request.wdata[0]) limit = 0;
+      end
+      if (!listed_offset(request.address)) decode = 1;
+    end
+    env.sticky_decode = decode;
+    env.sticky_protocol = protocol;
+    env.sticky_limit = limit;
+  endtask
+
+  task automatic clear_decode_error();
+    add_transfer(1, REG_STICKY, 32'h4);
+    add_transfer(0, REG_STICKY);
+    run_transfers();
+  endtask
+
+  function automatic void check_read(int index, bit [31:0] expected, string what);
+    env.check(!bus_got[index].error && bus_got[index].rdata == expected,
+              $sformatf("%s: %03h reads %08h, expected %08h", what, bus_sent[index].address, bus_got[index].rdata,
+                        expected));
+  endfunction
+
+  function automatic void check_cancelled(int index, string what);
+    env.check(bus_got[index].cancelled, $sformatf("bench: %s was not dropped in the first ERROR cycle", what));
+  endfunction
+
+  // decode_map: every offset read, every unlisted offset written, and transfers that are not accepted
+
+  task automatic test_decode_map();
+    bit [12:0] pool[$];
+    bit [31:0] color;
+    int order[$];
+    int listed;
+    start_up($urandom(), 3);
+    color = env.clear_color;
+    seed_tiles(pool, 16, 7100);
+    note("ID and every offset read");
+    u_ahb.read_check(REG_ID, ID_REVISION_3, '1, "ID of revision 3");
+
+    // reads of all 1024 words in random order, back to back, at any byte and size
+    for (int index = 0; index < 1024; index++) order.push_back(index);
+    order.shuffle();
+    foreach (order[i]) add_transfer(0, {10'(order[i]), 2'($urandom())});
+    run_transfers();
+    listed = 0;
+    foreach (order[i]) begin
+      case (order[i])
+        0: check_read(i, ID_REVISION_3, "ID in the sweep");
+        1: check_read(i, color, "CLEAR_COLOR in the sweep");
+        2: check_read(i, 3, "RETRY_LIMIT in the sweep");
+        3: check_read(i, 0, "COMMAND in the sweep");
+        4: check_read(i, 32'h03, "STATUS in the sweep");
+        6: env.check(!bus_got[i].error && (bus_got[i].rdata & ~32'h0000_003F) == 0,
+                     $sformatf("REPLAY in the sweep reads %08h while idle", bus_got[i].rdata));
+        8: check_read(i, env.cnt_poison, "CNT_POISON in the sweep");
+        9: check_read(i, env.cnt_abort, "CNT_ABORT in the sweep");
+        10: check_read(i, env.replay_min, "CNT_REPLAY in the sweep");
+        11: check_read(i, env.cnt_protocol, "CNT_PROTOCOL in the sweep");
+        default: ;
+      endcase
+      if (!bus_got[i].error) listed++;
+    end
+    env.check(listed == 11, $sformatf("%0d offsets answer OKAY, expected 11", listed));
+
+    // writes of ones and commands to every unlisted word, with every STICKY bit to lose
+    note("writes to every unlisted offset");
+    clear_events(pool, 1);
+    check_counters("events before the unlisted writes");
+    order.shuffle();
+    foreach (order[i]) begin
+      bit [31:0] value;
+      case ($urandom_range(0, 2))
+        0: value = 32'hFFFF_FFFF;
+        1: value = 32'h0000_0003;
+        default: value = $urandom();
+      endcase
+      if (!listed_offset({10'(order[i]), 2'b00})) add_transfer(1, {10'(order[i]), 2'($urandom())}, value);
+    end
+    run_transfers();
+    u_ahb.read_check(REG_CLEAR_COLOR, color, '1, "CLEAR_COLOR after the unlisted writes");
+    u_ahb.read_check(REG_RETRY_LIMIT, 3, '1, "RETRY_LIMIT after the unlisted writes");
+    u_ahb.read_check(REG_STICKY, {29'd1, env.sticky_protocol, env.sticky_limit}, '1,
+                     "STICKY after the unlisted writes");
+    u_ahb.read_check(REG_ID, ID_REVISION_3, '1, "ID after the unlisted writes");
+    expect_status(32'h03, '1, "after the unlisted writes");
+    hcycles(CLEAR_HCLK);
+    expect_status(32'h03, '1, "no fill or clear from the unlisted writes");
+    check_counters("after the unlisted writes");
+
+    // IDLE, BUSY and other slaves' transfers to unlisted offsets are not accepted
+    note("IDLE, BUSY and unselected transfers to unlisted offsets");
+    clear_decode_error();
+    for (int k = 0; k < 4; k++) begin
+      add_transfer(0, unlisted_offset(), 0, 0, 2'd0);
+      add_transfer(1, unlisted_offset(), 32'h3, 0, 2'd1);
+      add_transfer(1, 12'h40C, 32'h3, 0, 2'd0);
+      add_transfer(0, unlisted_offset(), 0, 0, 2'd2, 0);
+      add_transfer(1, 12'h80C | 12'($urandom_range(0, 3)), 32'h3, 0, 2'd2, 0);
+      add_transfer(0, REG_STICKY);
+    end
+    add_transfer(0, REG_STATUS);
+    run_transfers();
+    check_read(bus_sent.size() - 1, 32'h03, "STATUS after IDLE and BUSY writes to unlisted offsets");
+
+    // another slave's wait states: the unlisted transfer shown meanwhile is taken once, when hready rises
+    note("unlisted transfer during another slave's wait states");
+    for (int hold = 1; hold <= 3; hold++) begin
+      add_transfer(0, REG_CNT_POISON, 0, 0, 2'd2, 0, hold);
+      add_transfer(0, unlisted_offset());
+      add_transfer(0, REG_STICKY);
+      add_transfer(1, REG_CLEAR_COLOR, 32'h0, 0, 2'd2, 0, hold);
+      add_transfer(1, REG_STICKY, 32'h4);
+      add_transfer(0, REG_STICKY);
+    end
+    run_transfers();
+    u_ahb.read_check(REG_CLEAR_COLOR, color, '1, "CLEAR_COLOR after another slave's write");
+    check_counters("decode_map");
+  endtask
+
+  // decode_sticky: DECODE_ERROR set, cleared, kept and meeting a clear in one cycle
+
+  task automatic test_decode_sticky();
+    bit [12:0] pool[$];
+    int fall;
+    start_up($urandom(), 3);
+    seed_tiles(pool, 16, 7300);
+    note("DECODE_ERROR set by an unlisted access");
+    u_ahb.read_check(REG_STICKY, 0, '1, "STICKY after start-up");
+
+    // set at the end of the unlisted address phase: a STICKY read just before still reads 0
+    add_transfer(0, REG_STICKY);
+    add_transfer(0, 12'h01C);
+    add_transfer(0, REG_STICKY);
+    add_transfer(0, REG_STICKY);
+    run_transfers();
+
+    // writes of 0 and of other bits leave it, a 1 clears it, whatever the byte address and size
+    note("DECODE_ERROR written");
+    add_transfer(1, REG_STICKY, 32'h0);
+    add_transfer(0, REG_STICKY);
+    add_transfer(1, REG_STICKY, 32'hFFFF_FFFB);
+    add_transfer(0, REG_STICKY);
+    add_transfer(1, REG_STICKY | 12'h3, 32'h4);
+    add_transfer(0, REG_STICKY);
+    add_transfer(1, 12'h030, 32'h0);
+    add_transfer(1, REG_STICKY | 12'h1, 32'h0000_0004);
+    add_transfer(0, REG_STICKY);
+    run_transfers();
+    env.check(!env.sticky_decode, "bench: DECODE_ERROR not cleared by the plan");
+
+    // a STICKY write of bit 2 whose data phase meets an unlisted address phase: the bit stays set
+    note("STICKY write meeting an unlisted access");
+    for (int set_first = 0; set_first < 2; set_first++) begin
+      if (set_first) add_transfer(0, unlisted_offset());
+      add_transfer(1, REG_STICKY, 32'h4);
+      add_transfer($urandom_range(0, 1), unlisted_offset(), 32'hFFFF_FFFF);
+      add_transfer(0, REG_STICKY);
+      add_transfer(1, REG_STICKY, 32'hFFFF_FFFF);
+      add_transfer(0, REG_STICKY);
+    end
+
+    // an IDLE, BUSY or other slave's transfer there is not accepted, so the write clears
+    for (int kind = 0; kind < 3; kind++) begin
+      add_transfer(0, unlisted_offset());
+      add_transfer(1, REG_STICKY, 32'h4);
+      add_transfer(0, unlisted_offset(), 0, 0, kind == 2 ? 2'd2 : 2'(kind), kind != 2);
+      add_transfer(0, REG_STICKY);
+    end
+
+    // a STICKY write held through an ERROR clears after it, unless a new unlisted access meets its data phase
+    add_transfer(0, unlisted_offset());
+    add_transfer(1, REG_STICKY, 32'h4);
+    add_transfer(0, REG_STICKY);
+    add_transfer(1, unlisted_offset(), 32'h4);
+    add_transfer(1, REG_STICKY, 32'h4);
+    add_transfer(0, unlisted_offset());
+    add_transfer(0, REG_STICKY);
+    run_transfers();
+
+    // with POISON_LIMIT and PROTOCOL_ERROR set, a write of all three meeting an unlisted access clears those two
+    note("STICKY write of every bit meeting an unlisted access");
+    clear_events(pool, 1);
+    check_counters("events");
+    env.check(env.sticky_limit && env.sticky_protocol && env.sticky_decode, "bench: STICKY bits not all set");
+    add_transfer(1, REG_STICKY, 32'h7);
+    add_transfer(0, unlisted_offset());
+    add_transfer(0, REG_STICKY);
+    run_transfers();
+    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after a write of 7 meeting an unlisted access");
+
+    // CNT_CLEAR changes nothing, alone or back to back with an unlisted access
+    note("DECODE_ERROR over a counter clear");
+    clear_once("clear with DECODE_ERROR set", 32'h03, '1, fall);
+    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after CNT_CLEAR");
+    clear_decode_error();
+    clear_once("clear with DECODE_ERROR clear", 32'h03, '1, fall);
+    u_ahb.read_check(REG_STICKY, 32'h0, '1, "STICKY after CNT_CLEAR");
+    add_transfer(1, REG_COMMAND, CNT_CLEAR);
+    add_transfer(0, unlisted_offset());
+    add_transfer(0, REG_STATUS);
+    run_transfers();
+    env.check(bus_got[2].rdata[ST_CLEAR_BUSY], "CLEAR_BUSY not set by CNT_CLEAR followed by an unlisted access");
+    wait_clear_done(CLEAR_HCLK, "CNT_CLEAR followed by an unlisted access");
+    env.clear_counters();
+    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after CNT_CLEAR with an unlisted access");
+
+    // kept over a core reset, read during it and after
+    note("DECODE_ERROR over a core reset");
+    wait_idle("before the core reset");
+    fork
+      core_reset(40);
+      begin
+        hcycles(8);
+        u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY in core reset");
+        clear_decode_error();
+        add_transfer(1, unlisted_offset(), 32'h4);
+        add_transfer(0, REG_STICKY);
+        run_transfers();
+      end
+    join
+    u_pipe.running = 1;
+    wait_ready(READY_AFTER_RESET, "core reset");
+    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after a core reset");
+
+    // cleared by a fabric reset, with every other STICKY bit
+    note("DECODE_ERROR and a fabric reset");
+    u_pipe.running = 0;
+    fabric_reset(6);
+    u_ahb.read_check(REG_STICKY, 32'h0, '1, "STICKY in the first cycle after a fabric reset");
+    env.clear_color = 0;
+    env.retry_limit = 3;
+    hcycles(CONFIG_HCLK + 4);
+    configure($urandom(), 3);
+    tag_fill();
+    u_pipe.running = 1;
+    traffic(pool, 8);
+    wait_idle("after the fabric reset");
+    check_counters("decode_sticky");
+  endtask
+
+  // decode_meets: unlisted transfers next to listed ones, to ERROR responses, mirror waits and a core reset
+
+  task automatic test_decode_meets();
+    bit [12:0] pool[$];
+    bit [31:0] color;
+    bit [31:0] other;
+    start_up($urandom(), 3);
+    seed_tiles(pool, 16, 7500);
+
+    // listed then unlisted and the reverse, writes landing once, and ERROR after ERROR
+    note("listed and unlisted transfers back to back");
+    color = $urandom();
+    add_transfer(1, REG_CLEAR_COLOR, color);
+    add_transfer(1, 12'h404, ~color);
+    add_transfer(0, REG_CLEAR_COLOR);
+    add_transfer(0, 12'h01C);
+    add_transfer(0, REG_ID);
+    add_transfer(1, 12'h030, 32'hFFFF_FFFF);
+    add_transfer(1, REG_RETRY_LIMIT, 32'h5);
+    add_transfer(1, 12'h808, 32'hA);
+    add_transfer(0, REG_RETRY_LIMIT);
+    add_transfer(0, 12'hFFC);
+    add_transfer(0, 12'h034);
+    add_transfer(1, 12'h81C, 32'h3);
+    add_transfer(1, 12'h40C, 32'h3);
+    add_transfer(0, REG_STATUS);
+    add_transfer(0, REG_CNT_POISON);
+    add_transfer(0, 12'hC20);
+    add_transfer(0, REG_STICKY);
+    run_transfers();
+    check_read(2, color, "CLEAR_COLOR written before an unlisted write to its alias");
+    check_read(4, ID_REVISION_3, "ID held through an ERROR");
+    check_read(8, 32'h5, "RETRY_LIMIT written through an ERROR");
+    check_read(13, 32'h03, "STATUS after unlisted writes of COMMAND bits");
+    check_read(14, env.cnt_poison, "CNT_POISON between unlisted reads");
+    hcycles(CONFIG_HCLK + 4);
+    env.clear_color = color;
+    env.retry_limit = 5;
+
+    // a transfer that meets the first ERROR cycle and turns to IDLE is not taken
+    note("transfers dropped in the first ERROR cycle");
+    clear_decode_error();
+    add_transfer(0, unlisted_offset());
+    add_transfer(1, REG_CLEAR_COLOR, ~color, 1);
+    add_transfer(0, REG_CLEAR_COLOR);
+    add_transfer(1, unlisted_offset(), 32'h3);
+    add_transfer(1, REG_COMMAND, 32'h3, 1);
+    add_transfer(0, REG_STATUS);
+    add_transfer(0, unlisted_offset());
+    add_transfer(1, REG_STICKY, 32'h4, 1);
+    add_transfer(0, REG_STICKY);
+    add_transfer(0, unlisted_offset());
+    add_transfer(0, unlisted_offset(), 0, 1);
+    add_transfer(0, REG_STATUS);
+    run_transfers();
+    check_cancelled(1, "CLEAR_COLOR write");
+    check_cancelled(4, "COMMAND write");
+    check_cancelled(7, "STICKY write");
+    check_cancelled(10, "unlisted read");
+    check_read(2, color, "CLEAR_COLOR after a dropped write");
+    check_read(5, 32'h03, "STATUS after a dropped COMMAND");
+    check_read(11, 32'h03, "STATUS after a dropped unlisted read");
+    hcycles(CLEAR_HCLK);
+    expect_status(32'h03, '1, "after a dropped COMMAND");
+
+    // ERROR after ERROR in a core reset: core-side registers refused, unlisted offsets with DECODE_ERROR
+    note("decode errors during a core reset");
+    clear_decode_error();
+    wait_idle("before the core reset");
+    hold_core_reset();
+    bus_cycles(8);
+    expect_status(32'h08, 32'h09, "in core reset");
+    add_transfer(1, REG_COMMAND, 32'h3);
+    expect_response(RESPONSE_REFUSED);
+    add_transfer(0, REG_CNT_POISON);
+    expect_response(RESPONSE_REFUSED);
+    add_transfer(0, REG_STICKY);
+    add_transfer(0, REG_REPLAY);
+    expect_response(RESPONSE_REFUSED);
+    add_transfer(0, REG_STICKY);
+    add_transfer(0, unlisted_offset());
+    add_transfer(0, REG_STICKY);
+    add_transfer(1, 12'h42C, 32'hFFFF_FFFF);
+    add_transfer(0, REG_CNT_ABORT);
+    expect_response(RESPONSE_REFUSED);
+    add_transfer(0, unlisted_offset());
+    add_transfer(1, REG_CLEAR_COLOR, ~color);
+    add_transfer(0, REG_CLEAR_COLOR);
+    add_transfer(0, REG_ID);
+    add_transfer(0, REG_STATUS);
+    run_transfers();
+    check_read(11, ~color, "CLEAR_COLOR in core reset");
+    check_read(12, ID_REVISION_3, "ID in core reset");
+    env.check(bus_got[13].rdata[ST_CORE_IN_RESET], "CORE_IN_RESET not set during the ERROR responses");
+    u_ahb.write(REG_CLEAR_COLOR, color);
+    cycles(8);
+    end_core_reset();
+    u_ahb.read_check(REG_STICKY, 32'h4, '1, "STICKY after the core reset");
+
+    // a decode error held through a read that waits for the mirror after a fabric reset
+    note("decode error after a mirror wait");
+    u_pipe.running = 0;
+    fabric_reset(6);
+    add_transfer(0, REG_CNT_POISON);
+    expect_response(RESPONSE_WAIT);
+    add_transfer(0, unlisted_offset());
+    add_transfer(0, REG_STICKY);
+    add_transfer(0, REG_CNT_REPLAY);
+    add_transfer(1, unlisted_offset(), 32'h3);
+    add_transfer(0, REG_STATUS);
+    run_transfers();
+    env.check(bus_got[0].waits > 0, "bench: CNT_POISON after a fabric reset did not wait for the mirror");
+    check_read(0, env.cnt_poison, "CNT_POISON after the mirror wait");
+    check_read(3, env.replay_min, "CNT_REPLAY after the mirror wait");
+    note($sformatf("mirror wait of %0d hclk before the decode error", bus_got[0].waits));
+
+    // a read that waits for the mirror when a core reset starts ends with ERROR, and a decode error follows it
+    note("decode error after a mirror wait ended by a core reset");
+    ready_may_fall();
+    @(posedge hclk);
+    #(reset_delay);
+    hresetn = 0;
+    repeat (6) @(posedge hclk);
+    #(reset_delay);
+    hresetn = 1;
+    env.sticky_limit = 0;
+    env.sticky_protocol = 0;
+    env.sticky_decode = 0;
+    fork
+      core_reset(16);
+      begin
+        add_transfer(0, REG_CNT_ABORT);
+        expect_response(RESPONSE_REFUSED);
+        add_transfer(0, unlisted_offset());
+        add_transfer(0, REG_STICKY);
+        run_transfers();
+      end
+    join
+    env.clear_color = 0;
+    env.retry_limit = 3;
+    bus_cycles(CONFIG_HCLK + 4);
+    configure(color, 3);
+    tag_fill();
+    wait_ready(READY_AFTER_RESET, "both resets");
+    u_pipe.running = 1;
+    traffic(pool, 8);
+    wait_idle("after the resets");
+    other = $urandom();
+    add_transfer(1, REG_CLEAR_COLOR, other);
+    add_transfer(0, unlisted_offset());
+    add_transfer(1, REG_CLEAR_COLOR, color);
+    add_transfer(0, REG_CLEAR_COLOR);
+    run_transfers();
+    check_read(3, color, "CLEAR_COLOR written through an ERROR");
+    hcycles(CONFIG_HCLK + 4);
+    check_counters("decode_meets");
+  endtask
+
+  // decode_resets: hresetn in each cycle of a decode ERROR, and the first transfer after it
+
+  task automatic expect_outputs(bit ready, bit response, string what);
+    @(negedge hclk);
+    env.check(hreadyout === ready && hresp === response && (!response || hrdata === 0),
+              $sformatf("%s: hreadyout %0d hresp %0d hrdata %08h, expected %0d %0d", what, hreadyout, hresp, hrdata,
+                        ready, response));
+  endtask
+
+  // hresetn sampled low at the edge that ends the address phase (0), the first ERROR cycle (1) or the second (2)
+  task automatic reset_in_error(int at_edge, bit write, bit unlisted_first);
+    string what;
+    what = "read";
+    if (write) what = "write";
+    what = $sformatf("hresetn at edge %0d of an unlisted %s", at_edge, what);
+    note(what);
+    ready_may_fall();
+    u_ahb.next_cycle();
+    u_ahb.address_phase(write, unlisted_offset());
+    if (at_edge == 0) hresetn = 0;
+    u_ahb.next_cycle();
+    u_ahb.bus_idle();
+    u_ahb.hwdata = 32'hFFFF_FFFF;
+    u_ahb.phase_active = at_edge > 0;
+    if (at_edge == 1) hresetn = 0;
+    expect_outputs(at_edge == 0, at_edge > 0, $sformatf("%s, first cycle", what));
+    u_ahb.next_cycle();
+    if (at_edge == 2) hresetn = 0;
+    expect_outputs(1, at_edge == 2, $sformatf("%s, second cycle", what));
+    u_ahb.next_cycle();
+    u_ahb.phase_active = 0;
+    for (int k = 0; k < 5; k++) begin
+      expect_outputs(1, 0, $sformatf("%s, cycle %0d of the reset", what, k + 1));
+      u_ahb.next_cycle();
+    end
+    hresetn = 1;
+    env.sticky_limit = 0;
+    env.sticky_protocol = 0;
+    env.sticky_decode = 0;
+
+    // the first transfer after the reset is handled normally
+    if (!unlisted_first) add_transfer(0, REG_STICKY);
+    add_transfer(write, unlisted_offset(), 32'hFFFF_FFFF);
+    add_transfer(0, REG_STICKY);
+    add_transfer(0, REG_CLEAR_COLOR);
+    run_transfers();
+    check_read(bus_sent.size() - 1, 0, "CLEAR_COLOR after the reset");
+  endtask
+
+  task automatic test_decode_resets();
+    bit [12:0] pool[$];
+    start_up($urandom(), 3);
+    note("DECODE_ERROR from reset");
+    u_ahb.read_check(REG_STICKY, 0, '1, "STICKY after start-up");
+    u_pipe.running = 0;
+    for (int at_edge = 0; at_edge < 3; at_edge++)
+      for (int write = 0; write < 2; write++) reset_in_error(at_edge, write, $urandom_range(0, 1));
+
+    // both resets, then an unlisted transfer
+    note("both resets around decode errors");
+    fork
+      core_reset(16);
+      fabric_reset(6);
+    join
+    add_transfer(0, unlisted_offset());
+    add_transfer(0, REG_STICKY);
+    run_transfers();
+    env.clear_color = 0;
+    env.retry_limit = 3;
+    hcycles(CONFIG_HCLK + 4);
+    configure($urandom(), 3);
+    tag_fill();
+    wait_ready(READY_AFTER_RESET, "decode_resets");
+    u_pipe.running = 1;
+    seed_tiles(pool, 8, 7900);
+    check_counters("decode_resets");
+  endtask
+
+  //--------------------------------------------------------------------------
   // run selection
 
   // power-up of the next case of a list: bench models back to their defaults, both resets
@@ -3118,6 +3682,7 @@
     u_array.quiet_ignored = 0;
     u_ahb.noise_in_reset = 0;
     u_ahb.wait_limit = 0;
+    u_ahb.bus_idle();
     fork
       begin
         @(posedge clk);
@@ -3137,6 +3702,7 @@
     env.fill_tags();
     env.sticky_limit = 0;
     env.sticky_protocol = 0;
+    env.sticky_decode = 0;
     env.sticky_unsure = 0;
     env.relaxed = 0;
     env.clear_color = 0;
@@ -3165,6 +3731,10 @@
       "clear_resets": test_clear_resets();
       "clear_first_access": test_clear_first_access();
       "clear_bist": test_clear_bist();
+      "decode_map": test_decode_map();
+      "decode_sticky": test_decode_sticky();
+      "decode_meets": test_decode_meets();
+      "decode_resets": test_decode_resets();
       default: env.error($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -3190,7 +3760,8 @@
       end
     join_none
 
-    // a comma-separated list runs its cases one after the other, each from a power-up
+    // A comma-separated list runs its cases one after the other, each from a power-up. A case stops at its first
+    // burst of errors and the next one still runs, so that a failing run tells every case that fails.
     begin
       string names[$];
       int start;
@@ -3206,8 +3777,16 @@
         errors_before = env.errors;
         case_name = names[i];
         if (i > 0) restart();
-        run_case(names[i]);
-        if (names.size() > 1) $display("[%0d] case %s: %0d errors", env.cycle, names[i], env.errors - errors_before);
+        fork
+          begin
+            fork
+              run_case(names[i]);
+              while (env.errors - errors_before < max_errors) @(negedge clk);
+            join_any
+            disable fork;
+          end
+        join
+        $display("[%0d] case %s: %0d errors", env.cycle, names[i], env.errors - errors_before);
       end
     end
     finish_run();
