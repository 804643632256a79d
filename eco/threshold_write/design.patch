--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "garret_npd",
   "files": [
-    "rtl/npd_pkg.sv",
-    "rtl/garret_npd.sv",
-    "rtl/npd_cfar.sv",
-    "rtl/npd_clock_gate.sv",
-    "rtl/npd_history.sv",
-    "rtl/npd_hop.sv",
-    "rtl/npd_ingress.sv",
-    "rtl/npd_norm_acc.sv",
-    "rtl/npd_report_fifo.sv",
-    "rtl/npd_report_port.sv",
-    "rtl/npd_reset_sync.sv",
-    "rtl/npd_sorter.sv",
-    "rtl/npd_sram_256x128.sv",
-    "rtl/npd_sram_256x32.sv",
-    "rtl/npd_sync.sv"
+    "build/eco_threshold/source/rtl/npd_pkg.sv",
+    "build/eco_threshold/source/rtl/garret_npd.sv",
+    "build/eco_threshold/source/rtl/npd_cfar.sv",
+    "build/eco_threshold/source/rtl/npd_clock_gate.sv",
+    "build/eco_threshold/source/rtl/npd_history.sv",
+    "build/eco_threshold/source/rtl/npd_hop.sv",
+    "build/eco_threshold/source/rtl/npd_ingress.sv",
+    "build/eco_threshold/source/rtl/npd_norm_acc.sv",
+    "build/eco_threshold/source/rtl/npd_report_fifo.sv",
+    "build/eco_threshold/source/rtl/npd_report_port.sv",
+    "build/eco_threshold/source/rtl/npd_reset_sync.sv",
+    "build/eco_threshold/source/rtl/npd_sorter.sv",
+    "build/eco_threshold/source/rtl/npd_sram_256x128.sv",
+    "build/eco_threshold/source/rtl/npd_sram_256x32.sv",
+    "build/eco_threshold/source/rtl/npd_sync.sv"
   ],
   "inc": [],
   "clocks": [
@@ -45,31 +45,31 @@
   "bench": {
     "top": "garret_npd_tb",
     "files": [
-      "tb/garret_npd_tb.sv"
+      "build/eco_threshold/source/tb/garret_npd_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco_threshold/source/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=dr3,mixed",
-      "+test=dr4",
-      "+test=dr5,full",
-      "+test=order",
-      "+test=seed8,lead",
-      "+test=status",
-      "+test=config",
-      "+test=reset_core,scan_reset",
-      "+test=reset_noc",
-      "+test=reset_both",
-      "+test=backpressure +seed=3"
+      "+test=workload +cases=build/eco_threshold/source/tests/cases",
+      "+test=dr3,mixed +cases=build/eco_threshold/source/tests/cases",
+      "+test=dr4 +cases=build/eco_threshold/source/tests/cases",
+      "+test=dr5,full +cases=build/eco_threshold/source/tests/cases",
+      "+test=order +cases=build/eco_threshold/source/tests/cases",
+      "+test=seed8,lead +cases=build/eco_threshold/source/tests/cases",
+      "+test=status +cases=build/eco_threshold/source/tests/cases",
+      "+test=config,thresh +cases=build/eco_threshold/source/tests/cases",
+      "+test=reset_core,scan_reset +cases=build/eco_threshold/source/tests/cases",
+      "+test=reset_noc +cases=build/eco_threshold/source/tests/cases",
+      "+test=reset_both +cases=build/eco_threshold/source/tests/cases",
+      "+test=backpressure +seed=3 +cases=build/eco_threshold/source/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
   "spec": "doc/interface.rst",
-  "model": "model/npd_model.py",
+  "model": "build/eco_threshold/source/model/npd_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram7_256x32"
