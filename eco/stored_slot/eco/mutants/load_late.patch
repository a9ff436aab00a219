mutant: STORED_SLOT loads one reg_clk cycle after the edge that takes the store event

--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -156,11 +156,13 @@
 
   // slot of the latest profile store, loaded with REPORT's event; a core reset leaves it
   logic [1:0] stored_slot;
+  logic       store_taken;
 
   always_ff @(posedge reg_clk) begin
+    store_taken <= pending_profile_stored;
     if (!reg_rst_n) begin
       stored_slot <= 2'd0;
-    end else if (pending_profile_stored) begin
+    end else if (store_taken) begin
       stored_slot <= pending_slot;
     end
   end
