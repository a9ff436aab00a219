mutant: bit 0 of the released slot is stuck at 0

--- a/rtl/bfr_xform_ctrl.sv
+++ b/rtl/bfr_xform_ctrl.sv
@@ -198,7 +198,7 @@
 
   // slot of the store event: release_valid is high in the cycle after the ingest's last write, and
   // active_slot changes at the next queue pop at the earliest, which is the edge that ends that cycle
-  assign release_slot = active_slot;
+  assign release_slot = {active_slot[1], 1'b0};
 
   assign busy = (job_state != JOB_IDLE) | (queue_count != 4'd0) | egress_pending;
 
