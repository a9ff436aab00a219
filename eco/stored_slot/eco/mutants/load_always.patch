mutant: STORED_SLOT loads the core side's slot at every reg_clk edge, not only with a store event

--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -160,7 +160,7 @@
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
       stored_slot <= 2'd0;
-    end else if (pending_profile_stored) begin
+    end else begin
       stored_slot <= pending_slot;
     end
   end
