diff -ruN a/rtl/top_ahb_bridge.sv b/rtl/top_ahb_bridge.sv
--- a/rtl/top_ahb_bridge.sv
+++ b/rtl/top_ahb_bridge.sv
@@ -63,7 +63,7 @@
 
   // hclk half
   assign accept = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
-  assign legal = !core_busy_hclk && (hsize == 3'd2) && (haddr[1:0] == 2'd0);
+  assign legal = !core_down_hclk && !core_busy_hclk && (hsize == 3'd2) && (haddr[1:0] == 2'd0);
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
diff -ruN a/rtl/top_clock_reset.sv b/rtl/top_clock_reset.sv
--- a/rtl/top_clock_reset.sv
+++ b/rtl/top_clock_reset.sv
@@ -42,8 +42,7 @@
   // reset the core.
   assign core_rst_n = port_rst_n & (test_mode | ~core_soft_reset);
 
-  // core state, registered before it leaves clk. It reads as up in hclk and tck right after their own
-  // resets, and a transfer that then meets a core in reset is ended when the true state arrives.
+  // core state, registered before it leaves clk
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       core_down <= 1'b1;
@@ -54,12 +53,17 @@
     end
   end
 
-  // core state into hclk and tck
+  // core state into hclk and tck. The copies of core_down carry it inverted, so that their reset value
+  // reads the core as down: after hresetn or trst_n, whatever the order of the releases, the bridge takes
+  // no transfer and the TAP raises no BIST request until the core's true state has crossed.
+  logic core_up_hclk;
+  logic core_up_tck;
+
   sync_bit u_core_down_hclk (
     .clk   (hclk),
     .rst_n (hresetn),
-    .d     (core_down),
-    .q     (core_down_hclk)
+    .d     (~core_down),
+    .q     (core_up_hclk)
   );
 
   sync_bit u_core_busy_hclk (
@@ -72,10 +76,13 @@
   sync_bit u_core_down_tck (
     .clk   (tck),
     .rst_n (trst_n),
-    .d     (core_down),
-    .q     (core_down_tck)
+    .d     (~core_down),
+    .q     (core_up_tck)
   );
 
+  assign core_down_hclk = ~core_up_hclk;
+  assign core_down_tck = ~core_up_tck;
+
   // hclk and tck reset state into clk
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
diff -ruN a/rtl/top_regfile.sv b/rtl/top_regfile.sv
--- a/rtl/top_regfile.sv
+++ b/rtl/top_regfile.sv
@@ -42,8 +42,8 @@
   output logic                          rf_ready
 );
 
-  // ID: 'M' 'D', major 1, and in the low byte the metal revision, 0x01 since the change of release 1.2
-  localparam logic [31:0] ID_VALUE = 32'h4D44_0101;
+  // ID: 'M' 'D', major 1, and in the low byte the metal revision, 0x02 since the change of release 1.3
+  localparam logic [31:0] ID_VALUE = 32'h4D44_0102;
 
   // register word indices below 0x100
   localparam logic [5:0] IDX_ID = 6'h00;
diff -ruN a/rtl/top_tap.sv b/rtl/top_tap.sv
--- a/rtl/top_tap.sv
+++ b/rtl/top_tap.sv
@@ -180,6 +180,14 @@
       if (ack_tck) begin
         bist_req <= 1'b0;
       end
+
+      // A request that the core's reset meets is dropped, since the reset has cleared the clk half of the
+      // handshake. Whether it had started the BIST can't be told here, so refused is left as it is and
+      // the status reads as after a reset during a BIST.
+      if (core_down_tck) begin
+        bist_req <= 1'b0;
+      end
+
       if (request) begin
         if (!core_down_tck && !outstanding && !running_tck) begin
           bist_req <= 1'b1;
