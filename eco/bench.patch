diff -ru a/tb/fdm_ref_model.sv b/tb/fdm_ref_model.sv
--- a/tb/fdm_ref_model.sv
+++ b/tb/fdm_ref_model.sv
@@ -29,14 +29,16 @@
 
   // What the ports fix of QUEUE_STATUS at one moment. A bit counts only
   // where known is set. The serials name what keeps a bit low, so that two
-  // views can show that it stayed low in between.
+  // views can show that it stayed low in between, and the reset counts show
+  // whether a flush began between them.
   typedef struct {
-    logic [2:0] known;
-    logic [2:0] value;
+    logic [4:0] known;
+    logic [4:0] value;
     int held[2];
     int waiting;
     int open_line;
     int unsigned events;
+    int unsigned resets[2];
   } status_view_t;
 
   // Kinds of drop, kept in message_t.droppable
@@ -108,6 +110,12 @@
   realtime lclk_settle_time;
   int unsigned decoded_count[6];
 
+  // Flushes as QUEUE_STATUS bits 3 and 4 show them
+  realtime mc_fall_time[2];
+  realtime flush_quiet_from[2];
+  bit flush_held[2];
+  int unsigned flush_resets[2];
+
   int errors;
   int checks;
   bit verbose;
@@ -138,6 +146,10 @@
       mc_in_reset[channel] = 1'b0;
       channel_event_time[channel] = 0;
       last_write[channel] = 0;
+      mc_fall_time[channel] = 0;
+      flush_quiet_from[channel] = 0;
+      flush_held[channel] = 1'b0;
+      flush_resets[channel] = 0;
     end
     data_half = 0;
     clear_loads();
@@ -214,6 +226,9 @@
       left[kind] = 0;
     end
     for (int channel = 0; channel < 2; channel++) begin
+      // The lclk side's flush waits for a transfer that the port has started.
+      flush_held[channel] |= offered_serial[channel] >= 0 || mc_half[channel] != 0;
+      flush_resets[channel]++;
       quiet_from[channel] = 1.0e12;
       offered_serial[channel] = -1;
       for (int index = 0; index < mc_queue[channel].size(); index++)
@@ -243,6 +258,9 @@
   function void mc_reset(int channel, realtime now);
     mc_half[channel] = 0;
     mc_in_reset[channel] = 1'b1;
+    mc_fall_time[channel] = now;
+    flush_held[channel] = 1'b0;
+    flush_resets[channel]++;
     offered_serial[channel] = -1;
     memory_event(channel, now);
     flush_until[channel] = now + 20.0 * lclk_period;
@@ -257,6 +275,7 @@
   // busy for 20 cycles more.
   function void mc_release(int channel, realtime now);
     mc_in_reset[channel] = 1'b0;
+    flush_quiet_from[channel] = now;
     memory_event(channel, now + 20.0 * lclk_period);
     quiet_from[0] = now + 60.0 * lclk_period;
     quiet_from[1] = now + 60.0 * lclk_period;
@@ -481,6 +500,11 @@
     message = mc_queue[channel][0];
     offered_serial[channel] = message.serial;
 
+    // An offer made before the read side sees an lclk flush holds it up
+    // until the message is taken.
+    if (edge_time < lclk_release_time + 32.0 * lclk_period)
+      flush_held[channel] = 1'b1;
+
     // Same address still pending on the other channel
     for (int index = 0; index < mc_queue[1 - channel].size(); index++)
       if (mc_queue[1 - channel][index].header[127:64] === message.header[127:64]
@@ -568,6 +592,7 @@
         fail($sformatf("mc%0d: M2S Req %h with data %h", channel, header, data));
       void'(mc_queue[channel].pop_front());
       count_left(expected);
+      port_free(channel);
       return;
     end
     if (first !== (mc_half[channel] == 0) || last !== (mc_half[channel] == 1))
@@ -580,12 +605,35 @@
       void'(mc_queue[channel].pop_front());
       count_left(expected);
       mc_half[channel] = 0;
+      port_free(channel);
     end else begin
       mc_half[channel] = 1;
     end
   endfunction
 
   // QUEUE_STATUS
+  // A port that an lclk flush waited for has completed its message.
+  function void port_free(int channel);
+    if (flush_held[channel]) begin
+      flush_held[channel] = 1'b0;
+      flush_quiet_from[channel] = $realtime;
+    end
+  endfunction
+
+  // Bits 3 and 4 are high from 10 mclk and 4 lclk cycles into an mclk
+  // reset, and low from 32 cycles of both clocks after the last release.
+  function real flush_shown_after();
+    if (10.0 * mclk_period > 4.0 * lclk_period)
+      return 10.0 * mclk_period;
+    return 4.0 * lclk_period;
+  endfunction
+
+  function real flush_ended_after();
+    if (mclk_period > lclk_period)
+      return 32.0 * mclk_period;
+    return 32.0 * lclk_period;
+  endfunction
+
   function void memory_event(int channel, realtime when);
     memory_events++;
     if (when > memory_event_time)
@@ -617,7 +665,7 @@
   // flush, and while an M2S line is open, whose header has been steered and
   // which can't be written before its data arrives. It is high after 40
   // cycles with no memory traffic. Nothing is fixed for 60 cycles after an
-  // lclk reset.
+  // lclk reset. Bits 3 and 4 follow the resets alone.
   function status_view_t status_view(realtime now);
     status_view_t view;
     bit empty;
@@ -628,6 +676,17 @@
     view.waiting = -1;
     view.open_line = -1;
     view.events = memory_events;
+    for (int channel = 0; channel < 2; channel++) begin
+      view.resets[channel] = flush_resets[channel];
+      if (mc_in_reset[channel]) begin
+        view.known[3 + channel] = now >= mc_fall_time[channel] + flush_shown_after();
+        view.value[3 + channel] = view.known[3 + channel];
+      end else begin
+        view.known[3 + channel] = !flush_held[channel]
+                                  && now >= lclk_release_time + flush_ended_after()
+                                  && now >= flush_quiet_from[channel] + flush_ended_after();
+      end
+    end
     if (now < lclk_settle_time)
       return view;
     if (data_left != 0 && line_message.kind == 5 && steered(line_message, now))
@@ -661,8 +720,8 @@
   endfunction
 
   // The bits that two views fix for the whole time between them
-  function logic [2:0] status_span(status_view_t first, status_view_t last);
-    logic [2:0] known;
+  function logic [4:0] status_span(status_view_t first, status_view_t last);
+    logic [4:0] known;
     bit kept_low;
     known = first.known & last.known & ~(first.value ^ last.value);
     for (int channel = 0; channel < 2; channel++)
@@ -675,7 +734,10 @@
     if (!last.value[2] && !kept_low)
       known[2] = 1'b0;
     if (first.events != last.events)
-      known &= ~last.value;
+      known[2:0] &= ~last.value[2:0];
+    for (int channel = 0; channel < 2; channel++)
+      if (first.resets[channel] != last.resets[channel])
+        known[3 + channel] = 1'b0;
     return known;
   endfunction
 
diff -ru a/tb/pawpaw_fdm_tb.sv b/tb/pawpaw_fdm_tb.sv
--- a/tb/pawpaw_fdm_tb.sv
+++ b/tb/pawpaw_fdm_tb.sv
@@ -1280,8 +1280,8 @@
 
   function automatic void status_compare(fdm_ref_model::status_view_t first,
                                          fdm_ref_model::status_view_t last, ahb_result_t result,
-                                         logic [2:0] must_know, string what);
-    logic [2:0] known;
+                                         logic [4:0] must_know, string what);
+    logic [4:0] known;
     known = model.status_span(first, last);
     if ((must_know & ~known) != '0)
       fail($sformatf("bench: %s: the model fixes QUEUE_STATUS bits %b, not %b", what, known,
@@ -1290,12 +1290,12 @@
     status_bits += $countones(known);
     if (result.error)
       fail($sformatf("%s: QUEUE_STATUS read answered ERROR", what));
-    else if (result.rdata[31:3] !== '0 || ((result.rdata[2:0] ^ last.value) & known) != '0)
+    else if (result.rdata[31:5] !== '0 || ((result.rdata[4:0] ^ last.value) & known) != '0)
       fail($sformatf("%s: QUEUE_STATUS %h, expected %b in the known bits %b", what, result.rdata,
                      last.value, known));
   endfunction
 
-  task automatic queue_status_check(string what, logic [2:0] must_know = 3'b000);
+  task automatic queue_status_check(string what, logic [4:0] must_know = 5'b00000);
     fdm_ref_model::status_view_t first;
     ahb_result_t result;
     first = model.status_view($realtime);
@@ -1309,7 +1309,7 @@
     fdm_ref_model::status_view_t first;
     fdm_ref_model::status_view_t last;
     ahb_result_t result;
-    logic [2:0] known;
+    logic [4:0] known;
     first = model.status_view($realtime);
     ahb_access(1'b1, REG_INTERLEAVE, 32'(select), result);
     last = model.status_view($realtime);
@@ -1513,7 +1513,7 @@
     reg_expect(REG_ID, ID_VALUE, "ID");
     reg_expect(REG_RESET_STATUS, 32'd0, "RESET_STATUS");
     reg_expect(REG_INTERLEAVE, model.interleave, "INTERLEAVE");
-    queue_status_check("QUEUE_STATUS at the end", 3'b111);
+    queue_status_check("QUEUE_STATUS at the end", 5'b11111);
     check_counters();
   endtask
 
@@ -1589,6 +1589,7 @@
 
   // lclk reset
   task automatic test_reset_lclk();
+    fdm_ref_model::status_view_t view;
     ahb_result_t result;
     logic [31:0] value;
     bit error;
@@ -1611,6 +1612,10 @@
     if (!result.error || result.waits > 2)
       fail($sformatf("FLITS read in lclk reset: error %0b after %0d waits", result.error,
                      result.waits));
+    ahb_access(1'b0, REG_QUEUE_STATUS, '0, result);
+    if (!result.error || result.waits > 2)
+      fail($sformatf("QUEUE_STATUS read in lclk reset: error %0b after %0d waits", result.error,
+                     result.waits));
     wait_lclk(10);
     release_with_read(LCLK, REG_INTERLEAVE, result);
     if (!result.error && result.rdata !== 32'd0)
@@ -1618,6 +1623,7 @@
     wait_flits(60);
     reg_expect(REG_SCRATCH, 32'h1234_5678, "SCRATCH kept over an lclk reset");
     reg_expect(REG_INTERLEAVE, 32'd0, "INTERLEAVE after an lclk reset");
+    queue_status_check("QUEUE_STATUS after an lclk reset", 5'b11000);
 
     // Controller between the beats of an RwD
     drain();
@@ -1640,7 +1646,11 @@
     wait_flits(10);
     start_reset(LCLK);
     wait_lclk(30);
+    view = model.status_view($realtime);
     release_with_read(LCLK, REG_QUEUE_STATUS, result);
+    if (!result.error)
+      status_compare(view, model.status_view($realtime), result, 5'b00000,
+                     "first cycle after the lclk reset");
     wait_lclk(20);
     mc_hold_after_first[0] = 1'b0;
     ready_force[MC0] = -1;
@@ -1742,12 +1752,15 @@
     reg_read(REG_RESET_STATUS, value, error);
     if (error || value[channel + 1] !== 1'b1)
       fail($sformatf("RESET_STATUS %h in mclk%0d reset", value, channel));
+    queue_status_check($sformatf("QUEUE_STATUS in mclk%0d reset", channel),
+                       channel == 0 ? 5'b01000 : 5'b10000);
     wait_mclk(channel, 8);
     view = model.status_view($realtime);
     release_with_read(domain, REG_QUEUE_STATUS, result);
-    status_compare(view, model.status_view($realtime), result, 3'b000,
+    status_compare(view, model.status_view($realtime), result, 5'b00000,
                    $sformatf("first cycle after the mclk%0d reset", channel));
     wait_flits(60);
+    queue_status_check($sformatf("QUEUE_STATUS after the mclk%0d reset", channel), 5'b11000);
 
     // Controller between the beats of an RwD
     drain();
@@ -1821,7 +1834,7 @@
     wait_offered(channel, "head of a full queue");
     wait_lclk(20);
     queue_status_check($sformatf("QUEUE_STATUS with queue %0d full", channel),
-                       channel == 0 ? 3'b101 : 3'b110);
+                       channel == 0 ? 5'b11101 : 5'b11110);
     start_reset(domain);
     wait_mclk(channel, 20);
     release_reset(domain);
@@ -2444,7 +2457,7 @@
     reg_expect(REG_RESET_STATUS, 32'd0, "RESET_STATUS");
     reg_expect(REG_INTERLEAVE, 32'd0, "INTERLEAVE after reset");
     check_counters();
-    queue_status_check("QUEUE_STATUS after reset", 3'b111);
+    queue_status_check("QUEUE_STATUS after reset", 5'b11111);
 
     // SCRATCH
     for (int index = 0; index < 6; index++) begin
@@ -2467,7 +2480,7 @@
       reg_write(12'(address), random32(), 1'b0, "counter");
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
     reg_expect(REG_RESET_STATUS, 32'd0, "RESET_STATUS after a write");
-    queue_status_check("QUEUE_STATUS after a write", 3'b111);
+    queue_status_check("QUEUE_STATUS after a write", 5'b11111);
     check_counters();
 
     // Illegal sizes, misaligned and unmapped addresses
@@ -2490,7 +2503,7 @@
 
     // Back to back transfers, with SEQ beats and an ERROR among them
     view = model.status_view($realtime);
-    if (view.known != 3'b111)
+    if (view.known != 5'b11111)
       fail("bench: the model does not fix QUEUE_STATUS for back to back transfers");
     ids.push_back(ahb_post(1'b0, REG_ID, '0));
     ids.push_back(ahb_post(1'b0, REG_SCRATCH, '0, 3'd2, SEQ));
@@ -2545,7 +2558,7 @@
     wait_offered(0, "message held by mc0");
     wait_mclk(0, 1);
     interleave_write(1, "INTERLEAVE with mc0 holding a message");
-    queue_status_check("QUEUE_STATUS with mc0 holding a message", 3'b101);
+    queue_status_check("QUEUE_STATUS with mc0 holding a message", 5'b11101);
 
     // The same with the rest of the memory path quiet
     kind_weight[4] = 0;
@@ -2559,14 +2572,14 @@
     end
     wait_lclk(45);
     interleave_write(1, "INTERLEAVE with mc0 holding messages alone");
-    queue_status_check("QUEUE_STATUS with mc0 holding messages alone", 3'b111);
+    queue_status_check("QUEUE_STATUS with mc0 holding messages alone", 5'b11111);
     ready_force[MC0] = -1;
     wait_flits(30);
 
     // Applied after a quiet period, then 3 refused
     for (int select = 1; select <= 3; select++) begin
       wait_memory_quiet();
-      queue_status_check("QUEUE_STATUS at quiet", 3'b111);
+      queue_status_check("QUEUE_STATUS at quiet", 5'b11111);
       if (select == 3) begin
         interleave_write(3, "INTERLEAVE 3");
         interleave_write(0, "INTERLEAVE at quiet");
@@ -2598,7 +2611,7 @@
       reg_read(REG_M2S_REQ, value, error);
     end
     model.decoded_seen(4, value);
-    queue_status_check("QUEUE_STATUS with a message waiting for the flush of queue 0", 3'b111);
+    queue_status_check("QUEUE_STATUS with a message waiting for the flush of queue 0", 5'b11111);
     interleave_write(1, "INTERLEAVE with a message waiting for the flush");
     release_reset(MCLK0);
     wait_sent();
@@ -2623,7 +2636,7 @@
         reg_read(REG_M2S_RWD, value, error);
       end
       model.decoded_seen(5, value);
-      queue_status_check($sformatf("QUEUE_STATUS with a line open to mc%0d", channel), 3'b111);
+      queue_status_check($sformatf("QUEUE_STATUS with a line open to mc%0d", channel), 5'b11111);
       interleave_write(1 + channel, $sformatf("INTERLEAVE with a line open to mc%0d", channel));
       make_idle(1'b0);
       cm_begin();
@@ -2643,7 +2656,7 @@
     make_idle(1'b1);
     wait_sent();
     wait_lclk(45);
-    queue_status_check("QUEUE_STATUS with an H2D Data line open", 3'b111);
+    queue_status_check("QUEUE_STATUS with an H2D Data line open", 5'b11111);
     interleave_write(2, "INTERLEAVE with an H2D Data line open");
     cm_begin();
     push_flit();
@@ -2667,6 +2680,10 @@
     if (!result.error || result.waits > 2)
       fail($sformatf("INTERLEAVE write in lclk reset: error %0b after %0d waits", result.error,
                      result.waits));
+    ahb_access(1'b0, REG_QUEUE_STATUS, '0, result);
+    if (!result.error || result.waits > 2)
+      fail($sformatf("QUEUE_STATUS read in lclk reset: error %0b after %0d waits", result.error,
+                     result.waits));
     reg_expect(REG_ID, ID_VALUE, "ID in lclk reset");
     release_reset(LCLK);
     for (int tries = 0; tries < 20 && value[0] !== 1'b0; tries++)
