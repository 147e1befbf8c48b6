--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "pawpaw_fdm",
   "files": [
-    "rtl/fdm_pkg.sv",
-    "rtl/fdm_sync.sv",
-    "rtl/fdm_reset_sync.sv",
-    "rtl/fdm_clock_gate.sv",
-    "rtl/fdm_sram_128x64.sv",
-    "rtl/fdm_sram_64x64.sv",
-    "rtl/fdm_credit.sv",
-    "rtl/fdm_hdr_fifo.sv",
-    "rtl/fdm_out_buffer.sv",
-    "rtl/fdm_ingress.sv",
-    "rtl/fdm_decode.sv",
-    "rtl/fdm_reasm.sv",
-    "rtl/fdm_egress.sv",
-    "rtl/fdm_flush_handshake.sv",
-    "rtl/fdm_queue_write.sv",
-    "rtl/fdm_queue_read.sv",
-    "rtl/fdm_queue.sv",
-    "rtl/fdm_regs.sv",
-    "rtl/fdm_reg_bank.sv",
-    "rtl/pawpaw_fdm.sv"
+    "build/eco/src/rtl/fdm_pkg.sv",
+    "build/eco/src/rtl/fdm_sync.sv",
+    "build/eco/src/rtl/fdm_reset_sync.sv",
+    "build/eco/src/rtl/fdm_clock_gate.sv",
+    "build/eco/src/rtl/fdm_sram_128x64.sv",
+    "build/eco/src/rtl/fdm_sram_64x64.sv",
+    "build/eco/src/rtl/fdm_credit.sv",
+    "build/eco/src/rtl/fdm_hdr_fifo.sv",
+    "build/eco/src/rtl/fdm_out_buffer.sv",
+    "build/eco/src/rtl/fdm_ingress.sv",
+    "build/eco/src/rtl/fdm_decode.sv",
+    "build/eco/src/rtl/fdm_reasm.sv",
+    "build/eco/src/rtl/fdm_egress.sv",
+    "build/eco/src/rtl/fdm_flush_handshake.sv",
+    "build/eco/src/rtl/fdm_queue_write.sv",
+    "build/eco/src/rtl/fdm_queue_read.sv",
+    "build/eco/src/rtl/fdm_queue.sv",
+    "build/eco/src/rtl/fdm_regs.sv",
+    "build/eco/src/rtl/fdm_reg_bank.sv",
+    "build/eco/src/rtl/pawpaw_fdm.sv"
   ],
   "inc": [],
   "defines": [],
@@ -38,7 +38,7 @@
   ],
   "bench": {
     "top": "pawpaw_fdm_tb",
-    "files": ["tb/fdm_ref_model.sv", "tb/pawpaw_fdm_tb.sv"],
+    "files": ["build/eco/src/tb/fdm_ref_model.sv", "build/eco/src/tb/pawpaw_fdm_tb.sv"],
     "inc": [],
     "data": [],
     "timescale": "1ns/1ps",
@@ -58,7 +58,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "tb/fdm_ref_model.sv",
+  "model": "build/eco/src/tb/fdm_ref_model.sv",
   "macros": [
     {"name": "fakeregfile_128x64", "model": "rtl/macros/fakeregfile_128x64.v"},
     {"name": "fakeregfile_64x64", "model": "rtl/macros/fakeregfile_64x64.v"}
