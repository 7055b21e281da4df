diff -ruN a/tb/morwell_det_tb_stray.svh b/tb/morwell_det_tb_stray.svh
--- a/tb/morwell_det_tb_stray.svh
+++ b/tb/morwell_det_tb_stray.svh
@@ -139,7 +139,8 @@
   join
   check(result == RESULT_ABORTED, $sformatf("%s: transfer with its start hidden gave %s", what,
         ahb.result_text(result)));
-  ahb.expect_read(ADDR_ID, id_value(), {what, ": first read after the bus reset"});
+  read_after_bus_reset(ADDR_ID, data, what);
+  check(data == id_value(), $sformatf("%s: first read after the bus reset gave %h", what, data));
   ahb.write(ADDR_THRESH_MULT, 32'h0B7);
   ahb.expect_read(ADDR_THRESH_MULT, 32'h0B7, {what, ": THRESH_MULT"});
   ahb.write(STRAY_RECIP, 32'h0000_3300);
