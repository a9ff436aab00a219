diff -ruN a/checks/four_state/bfr_four_state_tb.sv b/checks/four_state/bfr_four_state_tb.sv
--- a/checks/four_state/bfr_four_state_tb.sv
+++ b/checks/four_state/bfr_four_state_tb.sv
@@ -233,7 +233,7 @@
     checking = 1'b0;
     last_sample = $realtime;
 
-    if (id_value !== {16'h4246, 8'h02, 8'(dut.BFLY_UNITS)}) begin
+    if (id_value !== {16'h4246, 8'h03, 8'(dut.BFLY_UNITS)}) begin
       $display("four_state: ID read %h", id_value);
       misses++;
     end
