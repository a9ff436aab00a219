mutant: the core side takes the slot one core_clk cycle after the store event

--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -86,9 +86,11 @@
   // event, so STORED_SLOT and REPORT change together. A store event during a core reset loads it
   // too, but sets no pending event, and the next store loads it again before any edge takes it.
   logic [1:0] pending_slot;
+  logic       store_event_late;
 
   always_ff @(posedge core_clk) begin
-    if (ev_profile_stored) begin
+    store_event_late <= ev_profile_stored;
+    if (store_event_late) begin
       pending_slot <= ev_profile_slot;
     end
   end
