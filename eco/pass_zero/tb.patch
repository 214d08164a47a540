--- a/tb/dpm_tb.sv
+++ b/tb/dpm_tb.sv
@@ -189,6 +189,11 @@
   // KDP word of each ray.
   int     kdp_hold = 0;
 
+  // Received words by ray number, and any st_error, while keep_words is set
+  bit         keep_words = 0;
+  bit         error_while_kept = 0;
+  out_queue_t kept_words[16];
+
   always @(negedge clk_core) begin
     if (ready_forced_low || ready_hold > 0)
       m_ready = 1'b0;
@@ -202,6 +207,8 @@
     if (checks_on) begin
       if ($isunknown(m_valid) || $isunknown(st_busy) || $isunknown(st_error))
         bench.fail("control output unknown");
+      if (keep_words && st_error !== 1'b0)
+        error_while_kept = 1;
       if (core_edges_in_reset >= 4 && m_valid !== 1'b0)
         bench.fail("m_valid high while clk_core's domain is in reset");
       if (out_pending && rst_core_n && core_edges_in_reset == 0) begin
@@ -214,6 +221,8 @@
         if (st_busy !== 1'b1)
           bench.fail("st_busy low while an output word is delivered");
         bench.receive({m_last, m_data});
+        if (keep_words)
+          kept_words[int'(m_data[125:122])].push_back({m_last, m_data});
         if (kdp_hold > 0 && bench.last_kind == 2 && bench.last_gate == 0)
           ready_hold = kdp_hold;
       end
@@ -511,11 +520,6 @@
         bad.pulse_count = 7'd127;
         bench.send_descriptor(bad);
       end
-      17: begin
-        bad = good;
-        bad.pass_count = 3'd0;
-        bench.send_descriptor(bad);
-      end
       18: begin
         bad = good;
         bad.pass_count = 3'd7;
@@ -566,7 +570,7 @@
         bench.send_descriptor(good);
         void'(bench.send_data(samples));
         bad = good;
-        bad.pass_count = 3'd0;
+        bad.pass_count = 3'd7;
         bench.send_descriptor(bad);
       end
       default: bench.fail("unknown error case");
@@ -599,7 +603,6 @@
     error_case("pulse_count 65", 14);
     error_case("pulse_count 0", 15);
     error_case("pulse_count 127", 16);
-    error_case("pass_count 0", 17);
     error_case("pass_count 7", 18);
     error_case("outlier_run 0", 19);
     error_case("descriptor cut short by s_last", 20);
@@ -608,6 +611,84 @@
     error_case("data with no valid descriptor", 23);
     error_case("long data packet", 24);
     error_case("rejected descriptor after a good one", 25);
+    pass_zero_dwells();
+  endtask
+
+  // From release 2.1 a descriptor with pass_count 0 is valid and its ray runs
+  // one pass. The same dwell goes out with pass_count 1 and then 0, and the
+  // two rays must agree word for word apart from the ray number. The pass
+  // count 1 ray goes first, so that a block that drops the other one is seen
+  // to lose the second ray.
+  localparam int PASS_ZERO_GATES = 40;
+
+  task automatic pass_zero_dwells();
+    dwell_t one = default_dwell(PASS_ZERO_GATES, 8, 1);
+    dwell_t zero = one;
+    int words = PASS_ZERO_GATES + (PASS_ZERO_GATES + KDP_PER_WORD - 1) / KDP_PER_WORD;
+    int number[2];
+    int received[2];
+    int differ = 0;
+    int kdp_gates = 0;
+    out_word_t first;
+    out_word_t second;
+
+    zero.pass_count = 3'd0;
+    reset_both();
+    $display("pass_zero: %0d gates, 8 pulses, pass_count 1 and then 0 on the same samples", PASS_ZERO_GATES);
+    foreach (kept_words[n])
+      kept_words[n].delete();
+    error_while_kept = 0;
+    keep_words = 1;
+
+    weather_ray(samples, PASS_ZERO_GATES, 8, 30.0);
+    bench.send_descriptor(one, {$urandom, $urandom});
+    number[0] = bench.send_data(samples);
+    bench.send_descriptor(zero, {$urandom, $urandom});
+    number[1] = bench.send_data(samples);
+    drain(20000);
+    keep_words = 0;
+
+    if (number[0] < 0 || number[1] < 0) begin
+      bench.fail("pass_zero: the model rejects the dwell");
+      return;
+    end
+
+    // Both rays whole, word for word alike
+    for (int r = 0; r < 2; r++)
+      received[r] = kept_words[number[r]].size();
+    for (int i = 0; i < words && i < received[0] && i < received[1]; i++) begin
+      first = kept_words[number[0]][i];
+      second = kept_words[number[1]][i];
+      first[125:122] = '0;
+      second[125:122] = '0;
+      if (first !== second) begin
+        differ++;
+        if (differ <= 4)
+          bench.fail($sformatf("pass_zero: word %0d is %h with pass_count 1 and %h with pass_count 0",
+                               i, first, second));
+      end
+    end
+
+    for (int i = 0; i < received[0]; i++) begin
+      first = kept_words[number[0]][i];
+      if (first[127:126] == KIND_KDP)
+        for (int k = 0; k < KDP_PER_WORD; k++)
+          if (first[111 - 16*k -: 16] != 16'd0)
+            kdp_gates++;
+    end
+
+    $display("pass_zero: st_error %b, %0d words with pass_count 1 and %0d with pass_count 0 of %0d, %0d differ, %0d gates with nonzero KDP",
+             error_while_kept | st_error, received[0], received[1], words, differ, kdp_gates);
+    if (error_while_kept || st_error !== 1'b0)
+      bench.fail("pass_zero: st_error set by the dwell with pass_count 0");
+    if (received[0] != words)
+      bench.fail($sformatf("pass_zero: the ray with pass_count 1 has %0d of %0d words", received[0], words));
+    if (received[1] != words)
+      bench.fail($sformatf("pass_zero: the ray with pass_count 0 has %0d of %0d words", received[1], words));
+
+    // A scene with zero KDP everywhere cannot tell one pass from none
+    if (kdp_gates == 0)
+      bench.fail("pass_zero: every KDP value of the pass_count 1 ray is zero, so one pass is not told from none");
   endtask
 
   // ---------------------------------------------------------------------------
