--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "bfr_top",
   "files": [
-    "rtl/bfr_sync.sv",
-    "rtl/bfr_clock_gate.sv",
-    "rtl/bfr_reset_ctrl.sv",
-    "rtl/bfr_async_fifo.sv",
-    "rtl/bfr_fb_ingress.sv",
-    "rtl/bfr_regs.sv",
-    "rtl/bfr_unpack.sv",
-    "rtl/bfr_sincos_rom.sv",
-    "rtl/bfr_angle_decode.sv",
-    "rtl/bfr_cordic.sv",
-    "rtl/bfr_phase_align.sv",
-    "rtl/bfr_sram_128x64.sv",
-    "rtl/bfr_sram_256x64.sv",
-    "rtl/bfr_corner_turn.sv",
-    "rtl/bfr_twiddle_rom.sv",
-    "rtl/bfr_bfly_unit.sv",
-    "rtl/bfr_profile_store.sv",
-    "rtl/bfr_pc_egress.sv",
-    "rtl/bfr_xform_ctrl.sv",
-    "rtl/bfr_transform.sv",
-    "rtl/bfr_top.sv"
+    "build/eco1/src/rtl/bfr_sync.sv",
+    "build/eco1/src/rtl/bfr_clock_gate.sv",
+    "build/eco1/src/rtl/bfr_reset_ctrl.sv",
+    "build/eco1/src/rtl/bfr_async_fifo.sv",
+    "build/eco1/src/rtl/bfr_fb_ingress.sv",
+    "build/eco1/src/rtl/bfr_regs.sv",
+    "build/eco1/src/rtl/bfr_unpack.sv",
+    "build/eco1/src/rtl/bfr_sincos_rom.sv",
+    "build/eco1/src/rtl/bfr_angle_decode.sv",
+    "build/eco1/src/rtl/bfr_cordic.sv",
+    "build/eco1/src/rtl/bfr_phase_align.sv",
+    "build/eco1/src/rtl/bfr_sram_128x64.sv",
+    "build/eco1/src/rtl/bfr_sram_256x64.sv",
+    "build/eco1/src/rtl/bfr_corner_turn.sv",
+    "build/eco1/src/rtl/bfr_twiddle_rom.sv",
+    "build/eco1/src/rtl/bfr_bfly_unit.sv",
+    "build/eco1/src/rtl/bfr_profile_store.sv",
+    "build/eco1/src/rtl/bfr_pc_egress.sv",
+    "build/eco1/src/rtl/bfr_xform_ctrl.sv",
+    "build/eco1/src/rtl/bfr_transform.sv",
+    "build/eco1/src/rtl/bfr_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -56,9 +56,9 @@
   "bench": {
     "top": "bfr_tb",
     "files": [
-      "tb/models/fakeram7_128x64.sv",
-      "tb/models/fakeram_256x64.sv",
-      "tb/bfr_tb.sv"
+      "build/eco1/src/tb/models/fakeram7_128x64.sv",
+      "build/eco1/src/tb/models/fakeram_256x64.sv",
+      "build/eco1/src/tb/bfr_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -76,11 +76,12 @@
       "+test=resets_core +verilator+rand+reset+2 +verilator+seed+21 +mac_start_ns=3.1",
       "+test=resets_mac +verilator+rand+reset+2 +verilator+seed+22 +mac_start_ns=2.9",
       "+test=resets_reg +verilator+rand+reset+2 +verilator+seed+23 +mac_start_ns=2.6",
-      "+test=ordering +verilator+seed+31 +mac_start_ns=3.3"
+      "+test=ordering +verilator+seed+31 +mac_start_ns=3.3",
+      "+test=report_irq"
     ]
   },
-  "spec": "doc/plan.rst",
-  "model": "model/bfr_model.py",
+  "spec": "build/eco1/src/doc/plan.rst",
+  "model": "build/eco1/src/model/bfr_model.py",
   "macros": [
     "fakeram7_128x64",
     "fakeram_256x64"
