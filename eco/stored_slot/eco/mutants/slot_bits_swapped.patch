mutant: the store event's slot leaves the transform with its bits swapped

--- a/rtl/bfr_transform.sv
+++ b/rtl/bfr_transform.sv
@@ -256,6 +256,6 @@
 
   // the buffer is released in the first cycle that the stored slot reads valid
   assign ev_profile_stored = release_valid;
-  assign ev_profile_slot   = release_slot;
+  assign ev_profile_slot   = {release_slot[0], release_slot[1]};
 
 endmodule
