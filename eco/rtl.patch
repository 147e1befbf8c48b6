diff -ru a/rtl/fdm_queue.sv b/rtl/fdm_queue.sv
--- a/rtl/fdm_queue.sv
+++ b/rtl/fdm_queue.sv
@@ -19,6 +19,7 @@
 
   // Status and credit return, on lclk
   output logic         wake,
+  output logic         flushing,
   output logic         empty,
   output logic [1:0]   freed_req,
   output logic [1:0]   freed_rwd,
@@ -71,6 +72,7 @@
     .entry_line        (entry_line),
     .entry_ready       (entry_ready),
     .wake              (wake),
+    .flushing          (flushing),
     .empty             (empty),
     .freed_req         (freed_req),
     .freed_rwd         (freed_rwd),
diff -ru a/rtl/fdm_queue_write.sv b/rtl/fdm_queue_write.sv
--- a/rtl/fdm_queue_write.sv
+++ b/rtl/fdm_queue_write.sv
@@ -18,6 +18,7 @@
 
   // Status and credit return
   output logic         wake,
+  output logic         flushing,
   output logic         empty,
   output logic [1:0]   freed_req,
   output logic [1:0]   freed_rwd,
@@ -66,7 +67,6 @@
   logic answer_start;
   logic zero;
   logic running;
-  logic flushing;
   logic credit_enable;
 
   fdm_flush_handshake u_flush (
diff -ru a/rtl/fdm_reg_bank.sv b/rtl/fdm_reg_bank.sv
--- a/rtl/fdm_reg_bank.sv
+++ b/rtl/fdm_reg_bank.sv
@@ -26,6 +26,8 @@
   // Interleave control
   input  logic        queue0_empty,
   input  logic        queue1_empty,
+  input  logic        queue0_flushing,
+  input  logic        queue1_flushing,
   input  logic        mem_busy,
   output logic [1:0]  interleave,
 
@@ -207,7 +209,7 @@
   always_comb begin
     case (reg_addr)
       5'h04: read_value = {30'd0, interleave};
-      5'h05: read_value = {29'd0, memory_idle, queue1_empty, queue0_empty};
+      5'h05: read_value = {27'd0, queue1_flushing, queue0_flushing, memory_idle, queue1_empty, queue0_empty};
       5'h08: read_value = flits;
       5'h09: read_value = idle_flits;
       5'h0A: read_value = io_flits;
diff -ru a/rtl/pawpaw_fdm.sv b/rtl/pawpaw_fdm.sv
--- a/rtl/pawpaw_fdm.sv
+++ b/rtl/pawpaw_fdm.sv
@@ -409,8 +409,10 @@
 
   // Channel queues
   logic                 q0_wake;
+  logic                 q0_flushing;
   logic                 q0_empty;
   logic                 q1_wake;
+  logic                 q1_flushing;
   logic                 q1_empty;
 
   fdm_queue u_queue0 (
@@ -424,6 +426,7 @@
     .entry_line  (q0_entry_line),
     .entry_ready (q0_entry_ready),
     .wake        (q0_wake),
+    .flushing    (q0_flushing),
     .empty       (q0_empty),
     .freed_req   (q0_freed_req),
     .freed_rwd   (q0_freed_rwd),
@@ -451,6 +454,7 @@
     .entry_line  (q1_entry_line),
     .entry_ready (q1_entry_ready),
     .wake        (q1_wake),
+    .flushing    (q1_flushing),
     .empty       (q1_empty),
     .freed_req   (q1_freed_req),
     .freed_rwd   (q1_freed_rwd),
@@ -524,6 +528,8 @@
     .drop1_rwd       (q1_drop_rwd),
     .queue0_empty    (q0_empty),
     .queue1_empty    (q1_empty),
+    .queue0_flushing (q0_flushing),
+    .queue1_flushing (q1_flushing),
     .mem_busy        (a_memory || b_memory || reasm_memory_busy),
     .interleave      (interleave),
     .reg_req         (reg_req),
