mutant: the core side takes the transform's slot in every cycle, not only in the store event's

--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -88,9 +88,7 @@
   logic [1:0] pending_slot;
 
   always_ff @(posedge core_clk) begin
-    if (ev_profile_stored) begin
-      pending_slot <= ev_profile_slot;
-    end
+    pending_slot <= ev_profile_slot;
   end
 
   // Stores are at least one ingest job apart, so at most one store event waits for the register
