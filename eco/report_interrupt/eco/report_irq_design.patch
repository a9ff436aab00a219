--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=resets_core +verilator+rand+reset+2 +verilator+seed+21 +mac_start_ns=3.1",
       "+test=resets_mac +verilator+rand+reset+2 +verilator+seed+22 +mac_start_ns=2.9",
       "+test=resets_reg +verilator+rand+reset+2 +verilator+seed+23 +mac_start_ns=2.6",
-      "+test=ordering +verilator+seed+31 +mac_start_ns=3.3"
+      "+test=ordering +verilator+seed+31 +mac_start_ns=3.3",
+      "+test=report_irq"
     ]
   },
   "spec": "doc/plan.rst",
