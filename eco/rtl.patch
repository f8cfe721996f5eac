diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 06:59:44.882738727 +0000
+++ b/design.json	2026-12-25 07:00:00.803032063 +0000
@@ -1,6 +1,6 @@
 {
   "top": "mauve_rmw",
-  "files": ["rtl/rmw_clock_gate.sv", "rtl/rmw_sync.sv", "rtl/rmw_gated_register.sv", "rtl/rmw_sram_64x256.sv", "rtl/rmw_sram_256x32.sv", "rtl/rmw_sram_128x64.sv", "rtl/rmw_handshake.sv", "rtl/rmw_ahb_slave.sv", "rtl/rmw_registers.sv", "rtl/rmw_event_counters.sv", "rtl/rmw_fill_control.sv", "rtl/rmw_control.sv", "rtl/rmw_bist.sv", "rtl/rmw_unpack.sv", "rtl/rmw_pack.sv", "rtl/rmw_range.sv", "rtl/rmw_width_choice.sv", "rtl/rmw_skew_buffer.sv", "rtl/rmw_ingress.sv", "rtl/rmw_tag_ctrl.sv", "rtl/rmw_job_table.sv", "rtl/rmw_journal.sv", "rtl/rmw_header_table.sv", "rtl/rmw_merge.sv", "rtl/rmw_merge_buffer.sv", "rtl/rmw_replay.sv", "rtl/rmw_egress.sv", "rtl/rmw_core.sv", "rtl/mauve_rmw.sv"],
+  "files": ["rtl/rmw_clock_gate.sv", "rtl/rmw_sync.sv", "rtl/rmw_gated_register.sv", "rtl/rmw_sram_64x256.sv", "rtl/rmw_sram_256x32.sv", "rtl/rmw_sram_128x64.sv", "rtl/rmw_handshake.sv", "rtl/rmw_ahb_slave.sv", "rtl/rmw_registers.sv", "rtl/rmw_event_counters.sv", "rtl/rmw_fill_control.sv", "rtl/rmw_clear_control.sv", "rtl/rmw_control.sv", "rtl/rmw_bist.sv", "rtl/rmw_unpack.sv", "rtl/rmw_pack.sv", "rtl/rmw_range.sv", "rtl/rmw_width_choice.sv", "rtl/rmw_skew_buffer.sv", "rtl/rmw_ingress.sv", "rtl/rmw_tag_ctrl.sv", "rtl/rmw_job_table.sv", "rtl/rmw_journal.sv", "rtl/rmw_header_table.sv", "rtl/rmw_merge.sv", "rtl/rmw_merge_buffer.sv", "rtl/rmw_replay.sv", "rtl/rmw_egress.sv", "rtl/rmw_core.sv", "rtl/mauve_rmw.sv"],
   "inc": [],
   "clocks": [
     {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
diff -ruN a/rtl/rmw_clear_control.sv b/rtl/rmw_clear_control.sv
--- a/rtl/rmw_clear_control.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rmw_clear_control.sv	2026-12-25 06:59:52.148726091 +0000
@@ -0,0 +1,111 @@
+// Counter clear command
+
+module rmw_clear_control (
+  input  logic hclk,
+  input  logic hresetn,
+  input  logic clear_command,
+  output logic clear_outstanding,
+  input  logic clk,
+  input  logic rst_n,
+  input  logic snapshot_taken,
+  output logic clear_counters
+);
+
+  logic pending;
+  logic request;
+  logic acknowledge_seen;
+  logic issue;
+  logic complete;
+
+  logic request_seen;
+  logic apply;
+  logic waiting;
+  logic first_taken;
+  logic done;
+  logic acknowledge;
+
+  // Fabric side: one request per pending command
+  rmw_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_acknowledge_sync (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (acknowledge),
+    .q     (acknowledge_seen)
+  );
+
+  assign issue = pending & ~request & ~acknowledge_seen;
+  assign complete = request & acknowledge_seen;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      pending <= 1'b0;
+    end else if (clear_command) begin
+      pending <= 1'b1;
+    end else if (issue) begin
+      pending <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      request <= 1'b0;
+    end else if (issue) begin
+      request <= 1'b1;
+    end else if (complete) begin
+      request <= 1'b0;
+    end
+  end
+
+  assign clear_outstanding = pending | request;
+
+  // Core side: clear once per request
+  rmw_sync #(
+    .RESET_VALUE (1'b0)
+  ) u_request_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (request),
+    .q     (request_seen)
+  );
+
+  assign apply = request_seen & ~waiting & ~acknowledge;
+
+  // Acknowledge only after a snapshot taken after the clear has reached the
+  // fabric. The mirror takes its next snapshot only once the fabric has loaded
+  // the previous one, so the second snapshot after the clear marks that.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_taken <= 1'b0;
+    end else if (apply) begin
+      first_taken <= 1'b0;
+    end else if (waiting && snapshot_taken) begin
+      first_taken <= 1'b1;
+    end
+  end
+
+  assign done = waiting & snapshot_taken & first_taken;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      waiting <= 1'b0;
+    end else if (apply) begin
+      waiting <= 1'b1;
+    end else if (done || !request_seen) begin
+      waiting <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      acknowledge <= 1'b0;
+    end else if (done && request_seen) begin
+      acknowledge <= 1'b1;
+    end else if (!request_seen) begin
+      acknowledge <= 1'b0;
+    end
+  end
+
+  assign clear_counters = apply;
+
+endmodule
diff -ruN a/rtl/rmw_control.sv b/rtl/rmw_control.sv
--- a/rtl/rmw_control.sv	2026-12-25 06:59:44.881310018 +0000
+++ b/rtl/rmw_control.sv	2026-12-25 07:00:00.816726468 +0000
@@ -50,6 +50,8 @@
   logic         config_taken;
   logic         config_valid_seen;
   logic         fill_command;
+  logic         clear_command;
+  logic         clear_outstanding;
   logic         tag_valid;
   logic         fill_outstanding;
   logic [138:0] mirror;
@@ -71,6 +73,7 @@
   logic         fill_active;
   logic [138:0] snapshot;
   logic         snapshot_taken;
+  logic         clear_counters;
   logic         ready_q;
 
   // AHB-Lite port and registers
@@ -105,6 +108,8 @@
     .config_taken     (config_taken),
     .config_missing   (~config_valid_seen),
     .fill_command     (fill_command),
+    .clear_command    (clear_command),
+    .clear_outstanding (clear_outstanding),
     .ready_seen       (ready_seen),
     .tag_valid        (tag_valid),
     .fill_outstanding (fill_outstanding),
@@ -212,9 +217,22 @@
     .stat_fault_pending (stat_fault_pending),
     .stat_replay_state  (stat_replay_state),
     .taken              (snapshot_taken),
+    .clear              (clear_counters),
     .snapshot           (snapshot)
   );
 
+  // Counter clear to the core
+  rmw_clear_control u_clear_control (
+    .hclk              (hclk),
+    .hresetn           (hresetn),
+    .clear_command     (clear_command),
+    .clear_outstanding (clear_outstanding),
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .snapshot_taken    (snapshot_taken),
+    .clear_counters    (clear_counters)
+  );
+
   rmw_handshake #(
     .WIDTH      (139),
     .RESET_DATA ('0)
diff -ruN a/rtl/rmw_event_counters.sv b/rtl/rmw_event_counters.sv
--- a/rtl/rmw_event_counters.sv	2026-12-25 06:59:44.881527425 +0000
+++ b/rtl/rmw_event_counters.sv	2026-12-25 07:00:00.802379369 +0000
@@ -12,6 +12,7 @@
   input  logic         stat_fault_pending,
   input  logic [1:0]   stat_replay_state,
   input  logic         taken,
+  input  logic         clear,
   output logic [138:0] snapshot
 );
 
@@ -41,11 +42,13 @@
     end
   end
 
-  // Count with saturation
+  // Count with saturation. An event in the clearing cycle counts after the clear.
   always_ff @(posedge clk) begin
     for (int index = 0; index < 4; index++) begin
       if (!rst_n) begin
         count[index] <= 32'd0;
+      end else if (clear) begin
+        count[index] <= {31'd0, event_q[index]};
       end else if (event_q[index] && (count[index] != 32'hFFFF_FFFF)) begin
         count[index] <= count[index] + 32'd1;
       end
diff -ruN a/rtl/rmw_registers.sv b/rtl/rmw_registers.sv
--- a/rtl/rmw_registers.sv	2026-12-25 06:59:44.882221457 +0000
+++ b/rtl/rmw_registers.sv	2026-12-25 07:00:00.802628156 +0000
@@ -14,6 +14,8 @@
   input  logic         config_taken,
   input  logic         config_missing,
   output logic         fill_command,
+  output logic         clear_command,
+  input  logic         clear_outstanding,
   input  logic         ready_seen,
   input  logic         tag_valid,
   input  logic         fill_outstanding,
@@ -26,7 +28,7 @@
   output logic         mirror_valid
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h524D_5701;
+  localparam logic [31:0] ID_VALUE = 32'h524D_5702;
   localparam logic [3:0] RETRY_LIMIT_RESET = 4'd3;
 
   logic [31:0] clear_color_q;
@@ -46,6 +48,7 @@
   assign write_retry_limit = write_strobe && (access_index == 10'd2);
   assign write_sticky = write_strobe && (access_index == 10'd5);
   assign fill_command = write_strobe && (access_index == 10'd3) && hwdata[0];
+  assign clear_command = write_strobe && (access_index == 10'd3) && hwdata[1];
 
   // Configuration
   always_ff @(posedge hclk) begin
@@ -100,7 +103,7 @@
   end
 
   // Read
-  assign status = {25'd0, bist_fail_seen, bist_done_seen, bist_busy_seen, core_in_reset,
+  assign status = {24'd0, clear_outstanding, bist_fail_seen, bist_done_seen, bist_busy_seen, core_in_reset,
                    fill_outstanding, tag_valid, ready_seen};
   assign replay = {14'd0, mirror[136:135], 7'd0, mirror[134], 2'd0, mirror[133:128]};
 
