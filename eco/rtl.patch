--- a/rtl/morwell_det.sv
+++ b/rtl/morwell_det.sv
@@ -54,6 +54,7 @@
   logic                            rf_error;
   logic [31:0]                     rf_rdata;
   logic                            rf_idle;
+  logic                            rf_ready;
 
   // configuration and status
   logic                            cfg_load;
@@ -201,6 +202,7 @@
     .rf_done        (rf_done),
     .rf_error       (rf_error),
     .rf_rdata       (rf_rdata),
+    .rf_ready       (rf_ready),
     .rf_idle        (rf_idle)
   );
 
@@ -242,7 +244,8 @@
     .pacc_addr        (pacc_addr),
     .pacc_wdata       (pacc_wdata),
     .pacc_ack         (pacc_ack),
-    .pacc_rdata       (pacc_rdata)
+    .pacc_rdata       (pacc_rdata),
+    .rf_ready         (rf_ready)
   );
 
   top_tap u_tap (
--- a/rtl/top_ahb_bridge.sv
+++ b/rtl/top_ahb_bridge.sv
@@ -24,6 +24,7 @@
   input  logic        rf_done,
   input  logic        rf_error,
   input  logic [31:0] rf_rdata,
+  input  logic        rf_ready,
   output logic        rf_idle
 );
 
@@ -55,6 +56,7 @@
   logic [31:0] wdata_hclk;
 
   cstate_t     cstate;
+  logic        req_ready;
   logic        stale;
   logic        resp_error;
   logic [31:0] resp_rdata;
@@ -150,7 +152,11 @@
     .q     (ack_hclk)
   );
 
-  // clk half
+  // clk half. The request counts only while the register file is idle, so that an access that the
+  // bridge did not start (one left open by a power-up state that no core reset cleared) ends before
+  // the bridge starts its own, and its completion can't end the transfer.
+  assign req_ready = req_clk && rf_ready;
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       cstate <= C_IDLE;
@@ -161,7 +167,7 @@
       rf_start <= 1'b0;
       case (cstate)
         C_IDLE: begin
-          if (req_clk && hclk_up_clk) begin
+          if (req_ready && hclk_up_clk) begin
             if (bist_hold) begin
               cstate <= C_ACK;
               ack <= 1'b1;
@@ -186,11 +192,14 @@
             end else begin
               cstate <= C_IDLE;
             end
+          end else if (stale && rf_ready && !rf_start) begin
+            // a stale access that the register file does not hold (a power-up state) never completes
+            cstate <= C_IDLE;
           end
         end
 
         C_ACK: begin
-          if (!req_clk || !hclk_up_clk) begin
+          if (!req_ready || !hclk_up_clk) begin
             cstate <= C_IDLE;
             ack <= 1'b0;
           end
@@ -198,12 +207,18 @@
 
         default: cstate <= C_IDLE;
       endcase
+
+      // An acknowledge left high outside C_ACK by a power-up state would end the first transfer after the
+      // release of hresetn with a held response, so it clears while hclk is in reset.
+      if (!hclk_up_clk) begin
+        ack <= 1'b0;
+      end
     end
   end
 
   // transfer taken over from hclk under the synchronized request
   always_ff @(posedge clk) begin
-    if (cstate == C_IDLE && req_clk) begin
+    if (cstate == C_IDLE && req_ready) begin
       rf_write <= write_hclk;
       rf_addr <= addr_hclk;
       rf_wdata <= wdata_hclk;
@@ -212,7 +227,7 @@
 
   // response held while the acknowledge is high
   always_ff @(posedge clk) begin
-    if (cstate == C_IDLE && req_clk) begin
+    if (cstate == C_IDLE && req_ready) begin
       resp_error <= 1'b1;
       resp_rdata <= '0;
     end else if (cstate == C_ACCESS && rf_done) begin
--- a/rtl/top_regfile.sv
+++ b/rtl/top_regfile.sv
@@ -38,10 +38,12 @@
   output logic [10:0]                   pacc_addr,
   output logic [31:0]                   pacc_wdata,
   input  logic                          pacc_ack,
-  input  logic [31:0]                   pacc_rdata
+  input  logic [31:0]                   pacc_rdata,
+  output logic                          rf_ready
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D44_0100;
+  // ID: 'M' 'D', major 1, and in the low byte the metal revision, 0x01 since the change of release 1.2
+  localparam logic [31:0] ID_VALUE = 32'h4D44_0101;
 
   // register word indices below 0x100
   localparam logic [5:0] IDX_ID = 6'h00;
@@ -206,6 +208,9 @@
     end
   end
 
+  // the bridge starts an access only while no other is open here
+  assign rf_ready = (rstate == R_IDLE);
+
   // request fields come from the bridge, which holds them until rf_done
   assign ctxrd_index = rf_addr[10:5];
   assign ctxrd_word = rf_addr[4:2];
