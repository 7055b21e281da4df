diff -ruN a/tb/morwell_det_tb_resets.svh b/tb/morwell_det_tb_resets.svh
--- a/tb/morwell_det_tb_resets.svh
+++ b/tb/morwell_det_tb_resets.svh
@@ -49,6 +49,29 @@
   -> loop_finished;
 endtask
 
+// The bridge answers ERROR from hresetn until the core's state has crossed into hclk, at most three hclk edges
+// after the release, so a read in that window is tried again, and an ERROR after it fails.
+realtime bus_release_ns;
+
+always @(posedge hresetn) begin
+  bus_release_ns = $realtime;
+end
+
+task automatic read_after_bus_reset(logic [15:0] addr, output logic [31:0] data, input string what);
+  int result;
+  int waits;
+  realtime start;
+  forever begin
+    start = $realtime;
+    ahb.transfer(1'b0, addr, 32'h0, 3'd2, data, result, waits);
+    if (result != RESULT_ERROR || start > bus_release_ns + 3.0 * HCLK_PERIOD) begin
+      break;
+    end
+  end
+  check(result == RESULT_OKAY, $sformatf("%s: read of %h %0.1f ns after the bus reset gave %s", what, addr,
+        start - bus_release_ns, ahb.result_text(result)));
+endtask
+
 // releases the reset just after an hclk edge, so that the next address phase falls in the first cycle after it
 task automatic release_after_hclk_edge();
   @(posedge hclk);
@@ -144,7 +167,8 @@
       if (!hresetn) begin
         @(posedge hresetn);
       end
-      ahb.expect_read(ADDR_THRESH_MULT, 32'h0A5, {what, ": first read after the bus reset"});
+      read_after_bus_reset(ADDR_THRESH_MULT, data, what);
+      check(data == 32'h0A5, $sformatf("%s: first read after the bus reset gave %h", what, data));
     end
   join
   stop_loops();
@@ -174,7 +198,8 @@
       release_after_hclk_edge();
     end
   join
-  ahb.expect_read(ADDR_THRESH_MULT, 32'h0A5, {what, ": first read after the bus reset"});
+  read_after_bus_reset(ADDR_THRESH_MULT, data, what);
+  check(data == 32'h0A5, $sformatf("%s: first read after the bus reset gave %h", what, data));
   ahb.expect_read(ADDR_RECIP + 16'd8, 32'h1357, {what, ": RECIP"});
   ahb.write(ADDR_RECIP + 16'd8, 32'h0);
 endtask
@@ -312,7 +337,7 @@
     end else begin
       check(result == RESULT_ABORTED || result == RESULT_OKAY, $sformatf("%s: write gave %s", what,
             ahb.result_text(result)));
-      ahb.read(ADDR_THRESH_MULT, data);
+      read_after_bus_reset(ADDR_THRESH_MULT, data, what);
       check(data == value || (result == RESULT_ABORTED && data == 32'h0A5),
             $sformatf("%s: THRESH_MULT %h after the write of %h ended %s", what, data, value, ahb.result_text(result)));
     end
diff -ruN a/tb/morwell_tb_pkg.sv b/tb/morwell_tb_pkg.sv
--- a/tb/morwell_tb_pkg.sv
+++ b/tb/morwell_tb_pkg.sv
@@ -22,9 +22,10 @@
   localparam logic [15:0] ADDR_REPLICA_ALL = 16'hC000;
 
   // ID, with the metal revision in its low byte. +metal_revision=N gives the revision of the design under
-  // test, so that the gate-level benches also run on the netlists of release 1.1 (revision 0).
+  // test, so that the gate-level benches also run on the netlists of releases 1.1 (revision 0) and 1.2
+  // (revision 1).
   localparam logic [23:0] ID_DESIGN = 24'h4D44_01;
-  localparam int METAL_REVISION = 1;
+  localparam int METAL_REVISION = 2;
 
   function automatic logic [31:0] id_value();
     int revision;
