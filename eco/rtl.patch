diff -ru a/rtl/rmw_ahb_slave.sv
--- a/rtl/rmw_ahb_slave.sv
+++ b/rtl/rmw_ahb_slave.sv
@@ -16,13 +16,16 @@
   input  logic        mirror_valid,
   output logic [9:0]  access_index,
   output logic        write_strobe,
-  output logic        read_enable
+  output logic        read_enable,
+  output logic        decode_error
 );
 
   logic       accept;
   logic [9:0] address_index;
   logic       core_register;
   logic       mirror_register;
+  logic       listed_register;
+  logic       unlisted_access;
 
   logic       phase_valid;
   logic       phase_write;
@@ -35,6 +38,8 @@
   assign address_index = haddr[11:2];
   assign mirror_register = (address_index == 10'd6) || (address_index[9:2] == 8'd2);
   assign core_register = mirror_register || (address_index == 10'd3);
+  assign listed_register = (address_index <= 10'd6) || (address_index[9:2] == 8'd2);
+  assign unlisted_access = accept && !listed_register;
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -56,7 +61,7 @@
       ready_q <= 1'b1;
       resp_q <= 1'b0;
     end else if (ready_q) begin
-      if (accept && core_register && core_in_reset) begin
+      if (unlisted_access || (accept && core_register && core_in_reset)) begin
         ready_q <= 1'b0;
         resp_q <= 1'b1;
       end else if (accept && mirror_register && !hwrite && !mirror_valid) begin
@@ -80,5 +85,6 @@
   assign access_index = phase_index;
   assign write_strobe = phase_valid & phase_write & ready_q & ~resp_q;
   assign read_enable = phase_valid & ~phase_write & ready_q & ~resp_q;
+  assign decode_error = ready_q & unlisted_access;
 
 endmodule
diff -ru a/rtl/rmw_control.sv
--- a/rtl/rmw_control.sv
+++ b/rtl/rmw_control.sv
@@ -75,6 +75,7 @@
   logic         snapshot_taken;
   logic         clear_counters;
   logic         ready_q;
+  logic         decode_error;
 
   // AHB-Lite port and registers
   rmw_ahb_slave u_ahb_slave (
@@ -91,7 +92,8 @@
     .mirror_valid  (mirror_valid),
     .access_index  (access_index),
     .write_strobe  (write_strobe),
-    .read_enable   (read_enable)
+    .read_enable   (read_enable),
+    .decode_error  (decode_error)
   );
 
   rmw_registers u_registers (
@@ -119,6 +121,7 @@
     .bist_fail_seen   (bist_fail_seen),
     .mirror           (mirror),
     .mirror_loaded    (mirror_loaded),
+    .decode_error     (decode_error),
     .mirror_valid     (mirror_valid)
   );
 
diff -ru a/rtl/rmw_registers.sv
--- a/rtl/rmw_registers.sv
+++ b/rtl/rmw_registers.sv
@@ -25,17 +25,19 @@
   input  logic         bist_fail_seen,
   input  logic [138:0] mirror,
   input  logic         mirror_loaded,
+  input  logic         decode_error,
   output logic         mirror_valid
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h524D_5702;
+  localparam logic [31:0] ID_VALUE = 32'h524D_5703;
   localparam logic [3:0] RETRY_LIMIT_RESET = 4'd3;
 
   logic [31:0] clear_color_q;
   logic [3:0]  retry_limit_q;
   logic        pending_q;
-  logic [1:0]  sticky_q;
-  logic [1:0]  sticky_clear;
+  logic [2:0]  sticky_q;
+  logic [2:0]  sticky_clear;
+  logic [2:0]  sticky_set;
   logic        mirror_valid_q;
   logic        write_clear_color;
   logic        write_retry_limit;
@@ -79,15 +81,14 @@
   end
 
   // Sticky status, a new event wins over a clear
-  assign sticky_clear = write_sticky ? hwdata[1:0] : 2'b00;
+  assign sticky_clear = write_sticky ? hwdata[2:0] : 3'b000;
+  assign sticky_set = {decode_error, mirror_loaded ? mirror[138:137] : 2'b00};
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      sticky_q <= 2'b00;
-    end else if (mirror_loaded) begin
-      sticky_q <= (sticky_q & ~sticky_clear) | mirror[138:137];
+      sticky_q <= 3'b000;
     end else begin
-      sticky_q <= sticky_q & ~sticky_clear;
+      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
     end
   end
 
@@ -113,7 +114,7 @@
       10'd1: read_data = clear_color_q;
       10'd2: read_data = {28'd0, retry_limit_q};
       10'd4: read_data = status;
-      10'd5: read_data = {30'd0, sticky_q};
+      10'd5: read_data = {29'd0, sticky_q};
       10'd6: read_data = replay;
       10'd8: read_data = mirror[31:0];
       10'd9: read_data = mirror[63:32];
