--- a/design.json
+++ b/design.json
@@ -1,33 +1,33 @@
 {
   "top": "harbinger_enc",
   "files": [
-    "rtl/binarizer_unary.v",
-    "rtl/binarizer.v",
-    "rtl/clock_gate.v",
-    "rtl/coder_bits.v",
-    "rtl/coder_table.v",
-    "rtl/coder_lane.v",
-    "rtl/sram_256x128.v",
-    "rtl/lift_l1.v",
-    "rtl/lift_l25_queue.v",
-    "rtl/lift_l25_state.v",
-    "rtl/lift_l25.v",
-    "rtl/packer.v",
-    "rtl/pix_if.v",
-    "rtl/rct.v",
-    "rtl/regs.v",
-    "rtl/reset_sync.v",
-    "rtl/sram_256x64.v",
-    "rtl/rev_buffer.v",
-    "rtl/ring_node.v",
-    "rtl/sync_bit.v",
-    "rtl/sync_bit_clear.v",
-    "rtl/sram_256x32.v",
-    "rtl/tree_map_component.v",
-    "rtl/tree_map.v",
-    "rtl/tree_walk.v",
-    "rtl/tree_coder.v",
-    "rtl/harbinger_enc.v"
+    "build/zt/rtl/binarizer_unary.v",
+    "build/zt/rtl/binarizer.v",
+    "build/zt/rtl/clock_gate.v",
+    "build/zt/rtl/coder_bits.v",
+    "build/zt/rtl/coder_table.v",
+    "build/zt/rtl/coder_lane.v",
+    "build/zt/rtl/sram_256x128.v",
+    "build/zt/rtl/lift_l1.v",
+    "build/zt/rtl/lift_l25_queue.v",
+    "build/zt/rtl/lift_l25_state.v",
+    "build/zt/rtl/lift_l25.v",
+    "build/zt/rtl/packer.v",
+    "build/zt/rtl/pix_if.v",
+    "build/zt/rtl/rct.v",
+    "build/zt/rtl/regs.v",
+    "build/zt/rtl/reset_sync.v",
+    "build/zt/rtl/sram_256x64.v",
+    "build/zt/rtl/rev_buffer.v",
+    "build/zt/rtl/ring_node.v",
+    "build/zt/rtl/sync_bit.v",
+    "build/zt/rtl/sync_bit_clear.v",
+    "build/zt/rtl/sram_256x32.v",
+    "build/zt/rtl/tree_map_component.v",
+    "build/zt/rtl/tree_map.v",
+    "build/zt/rtl/tree_walk.v",
+    "build/zt/rtl/tree_coder.v",
+    "build/zt/rtl/harbinger_enc.v"
   ],
   "inc": [],
   "clocks": [
@@ -57,30 +57,30 @@
   "bench": {
     "top": "harbinger_enc_tb",
     "files": [
-      "tb/harbinger_enc_tb.sv"
+      "build/zt/tb/harbinger_enc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/zt/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=smoke",
-      "+test=textured",
-      "+test=extremes",
-      "+test=histories",
-      "+test=frames2",
-      "+test=backpressure",
-      "+test=framing",
-      "+test=core_reset",
-      "+test=ring_reset",
-      "+test=tready_reset",
-      "+test=registers",
-      "+test=workload"
+      "+test=smoke +cases=build/zt/tests/cases",
+      "+test=textured +cases=build/zt/tests/cases",
+      "+test=extremes +cases=build/zt/tests/cases",
+      "+test=histories +cases=build/zt/tests/cases",
+      "+test=frames2 +cases=build/zt/tests/cases",
+      "+test=backpressure +cases=build/zt/tests/cases",
+      "+test=framing +cases=build/zt/tests/cases",
+      "+test=core_reset +cases=build/zt/tests/cases",
+      "+test=ring_reset +cases=build/zt/tests/cases",
+      "+test=tready_reset +cases=build/zt/tests/cases",
+      "+test=registers +cases=build/zt/tests/cases",
+      "+test=workload +cases=build/zt/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/encoder.py",
+  "model": "build/zt/model/encoder.py",
   "macros": [
     "fakeram_256x128",
     "fakeram_256x64",
