diff -ruN a/checks/gatesim/bist_tb.sv b/checks/gatesim/bist_tb.sv
--- a/checks/gatesim/bist_tb.sv
+++ b/checks/gatesim/bist_tb.sv
@@ -102,7 +102,7 @@
 
     // the core comes back from its BIST reset and answers the bus
     wait_cycles(200);
-    ahb.expect_read(ADDR_ID, ID_VALUE, "ID after BIST");
+    ahb.expect_read(ADDR_ID, id_value(), "ID after BIST");
 
     if (failures > 0) begin
       $fatal(1, "BIST FAIL %0d checks", failures);
diff -ruN a/checks/gatesim/xprop_tb.sv b/checks/gatesim/xprop_tb.sv
--- a/checks/gatesim/xprop_tb.sv
+++ b/checks/gatesim/xprop_tb.sv
@@ -348,7 +348,7 @@
     realtime give_up;
 
     ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
-    check(result == RESULT_ERROR || (result == RESULT_OKAY && data === ID_VALUE),
+    check(result == RESULT_ERROR || (result == RESULT_OKAY && data === id_value()),
           $sformatf("%s: first read after the release gave %s %h", case_name, ahb.result_text(result), data));
 
     if (!core_defined) begin
@@ -367,7 +367,7 @@
       end
       ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
     end
-    check(data === ID_VALUE, $sformatf("%s: ID read gave %h", case_name, data));
+    check(data === id_value(), $sformatf("%s: ID read gave %h", case_name, data));
     ahb.write(ADDR_THRESH_MULT, 32'h123);
     ahb.expect_read(ADDR_THRESH_MULT, 32'h123, "THRESH_MULT");
     ahb.expect_error(1'b1, ADDR_ID, 3'd2, "write to ID");
diff -ruN a/tb/morwell_det_tb.sv b/tb/morwell_det_tb.sv
--- a/tb/morwell_det_tb.sv
+++ b/tb/morwell_det_tb.sv
@@ -207,7 +207,7 @@
     for (int i = 0; i < limit; i++) begin
       ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
       if (result == RESULT_OKAY) begin
-        if (data != ID_VALUE) begin
+        if (data != id_value()) begin
           fail($sformatf("%s: ID read %h", what, data));
         end
         return;
diff -ruN a/tb/morwell_det_tb_registers.svh b/tb/morwell_det_tb_registers.svh
--- a/tb/morwell_det_tb_registers.svh
+++ b/tb/morwell_det_tb_registers.svh
@@ -162,7 +162,7 @@
   check(ops[3].result == RESULT_OKAY && ops[3].rdata == 32'h9, $sformatf("%s: pipelined read gave %h", what,
         ops[3].rdata));
   check(ops[4].result == RESULT_ERROR, {what, ": pipelined unmapped read"});
-  check(ops[5].result == RESULT_OKAY && ops[5].rdata == ID_VALUE, {what, ": pipelined ID read after an error"});
+  check(ops[5].result == RESULT_OKAY && ops[5].rdata == id_value(), {what, ": pipelined ID read after an error"});
   check(ops[6].result == RESULT_ERROR, {what, ": pipelined read-only write"});
   check(ops[7].result == RESULT_OKAY && ops[7].rdata == 32'h0B1, {what, ": pipelined read after an error"});
 
diff -ruN a/tb/morwell_det_tb_resets.svh b/tb/morwell_det_tb_resets.svh
--- a/tb/morwell_det_tb_resets.svh
+++ b/tb/morwell_det_tb_resets.svh
@@ -42,7 +42,7 @@
 task automatic ahb_read_loop();
   ahb_loop_running = 1'b1;
   while (!ahb_loop_stop) begin
-    ahb.expect_read(ADDR_ID, ID_VALUE, "ID read in traffic");
+    ahb.expect_read(ADDR_ID, id_value(), "ID read in traffic");
     ahb.expect_read(ADDR_THRESH_MULT, thresh_expected, "THRESH_MULT read in traffic");
   end
   ahb_loop_running = 1'b0;
@@ -99,7 +99,7 @@
         @(posedge rst_n);
       end
       ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
-      check(result == RESULT_ERROR || (result == RESULT_OKAY && data == ID_VALUE),
+      check(result == RESULT_ERROR || (result == RESULT_OKAY && data == id_value()),
             $sformatf("%s: first read after the reset gave %s %h", what, ahb.result_text(result), data));
     end
     begin
@@ -248,7 +248,7 @@
   fork
     begin
       ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
-      check(result == RESULT_ERROR || (result == RESULT_OKAY && data == ID_VALUE),
+      check(result == RESULT_ERROR || (result == RESULT_OKAY && data == id_value()),
             $sformatf("%s: first read after the resets gave %s %h", what, ahb.result_text(result), data));
       wait_core_ready(20, what);
       ahb.expect_read(ADDR_THRESH_MULT, 32'h0A0, {what, ": THRESH_MULT after the resets"});
@@ -334,7 +334,7 @@
   fork
     begin
       ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
-      check(result == RESULT_ERROR || (result == RESULT_OKAY && data == ID_VALUE),
+      check(result == RESULT_ERROR || (result == RESULT_OKAY && data == id_value()),
             $sformatf("first read after power-up gave %s %h", ahb.result_text(result), data));
     end
     begin
diff -ruN a/tb/morwell_det_tb_tap.svh b/tb/morwell_det_tb_tap.svh
--- a/tb/morwell_det_tb_tap.svh
+++ b/tb/morwell_det_tb_tap.svh
@@ -124,7 +124,7 @@
       @(tap.dr_updated);
       #(delay_ns);
       ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, result, waits);
-      check(result == RESULT_ERROR || (result == RESULT_OKAY && data == ID_VALUE),
+      check(result == RESULT_ERROR || (result == RESULT_OKAY && data == id_value()),
             $sformatf("%s: read racing the BIST request gave %s %h", what, ahb.result_text(result), data));
       if ($test$plusargs("verbose")) begin
         $display("%s: read racing the BIST request gave %s after %0d waits", what, ahb.result_text(result), waits);
diff -ruN a/tb/morwell_tb_pkg.sv b/tb/morwell_tb_pkg.sv
--- a/tb/morwell_tb_pkg.sv
+++ b/tb/morwell_tb_pkg.sv
@@ -21,7 +21,18 @@
   localparam logic [15:0] ADDR_REPLICA = 16'h8000;
   localparam logic [15:0] ADDR_REPLICA_ALL = 16'hC000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D44_0100;
+  // ID, with the metal revision in its low byte. +metal_revision=N gives the revision of the design under
+  // test, so that the gate-level benches also run on the netlists of release 1.1 (revision 0).
+  localparam logic [23:0] ID_DESIGN = 24'h4D44_01;
+  localparam int METAL_REVISION = 1;
+
+  function automatic logic [31:0] id_value();
+    int revision;
+    if (!$value$plusargs("metal_revision=%d", revision)) begin
+      revision = METAL_REVISION;
+    end
+    return {ID_DESIGN, 8'(revision)};
+  endfunction
 
   // status bits
   localparam int STATUS_LOAD = 0;
@@ -80,7 +91,7 @@
   // registers with a fixed reset value, in address order
   function automatic void fixed_registers(ref register_t list[$]);
     list.delete();
-    list.push_back('{ADDR_ID, ID_VALUE, 32'h0, 1'b0});
+    list.push_back('{ADDR_ID, id_value(), 32'h0, 1'b0});
     list.push_back('{ADDR_CTRL, 32'h0, 32'h1, 1'b1});
     list.push_back('{ADDR_THRESH_MULT, 32'h0A0, 32'hFFF, 1'b1});
     list.push_back('{ADDR_NOISE_INIT, 32'h0001_0000, 32'hFFFF_FFFF, 1'b1});
