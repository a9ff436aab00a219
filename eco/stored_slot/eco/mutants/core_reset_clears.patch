mutant: a core reset also sets STORED_SLOT to 0

--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -158,7 +158,7 @@
   logic [1:0] stored_slot;
 
   always_ff @(posedge reg_clk) begin
-    if (!reg_rst_n) begin
+    if (!reg_rst_n || core_in_reset) begin
       stored_slot <= 2'd0;
     end else if (pending_profile_stored) begin
       stored_slot <= pending_slot;
