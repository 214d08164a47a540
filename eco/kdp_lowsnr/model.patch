--- a/model/dpm_model.sv
+++ b/model/dpm_model.sv
@@ -27,6 +27,7 @@
   localparam int FLAG_CLIP_H    = 4;
   localparam int FLAG_CLIP_V    = 5;
 
+  localparam int RAY_LOW_SNR  = 0;
   localparam int RAY_REPLACED = 2;
 
   // Descriptor fields at their encoded widths, so that out-of-range values fit
@@ -431,12 +432,21 @@
     longint u;
     longint y;
     longint f;
+    logic [15:0] previous;
     int position;
 
+    // Gate 0 is unwrapped whatever its flags
     u = longint'(m[0].phidp);
+    previous = m[0].phidp;
     unwrapped.push_back(u);
+
+    // A low-SNR gate holds u and is not kept as the previous phase, so the
+    // next gate without LOW_SNR steps from the last one without it
     for (int g = 1; g < gates; g++) begin
-      u = wrap_signed(u + longint'($signed(16'(m[g].phidp - m[g-1].phidp))), 20);
+      if (!m[g].flags[FLAG_LOW_SNR]) begin
+        u = wrap_signed(u + longint'($signed(16'(m[g].phidp - previous))), 20);
+        previous = m[g].phidp;
+      end
       unwrapped.push_back(u);
     end
 
@@ -465,7 +475,7 @@
     int passes = int'(d.pass_count);
     int run = int'(d.outlier_run);
     longint threshold = longint'(d.outlier_threshold) << 8;
-    longint phi;
+    longint phi = 0;
     longint slope = 0;
     longint predicted;
     longint z;
@@ -484,11 +494,6 @@
     for (int g = 0; g < gates; g++)
       kdp.push_back('0);
 
-    // Seed from the first gate of pass 0
-    direction = ((passes - 1) % 2 == 0) ? 1 : -1;
-    gate = (direction > 0) ? 0 : gates - 1;
-    phi = longint'($signed(ray[gate][31:16])) <<< 8;
-
     for (int pass = 0; pass < passes; pass++) begin
       direction = ((passes - 1 - pass) % 2 == 0) ? 1 : -1;
       last_pass = (pass == passes - 1);
@@ -506,9 +511,15 @@
         error = wrap_signed(z - predicted, 24);
         magnitude = (error < 0) ? -error : error;
 
-        if (word[RAY_REPLACED]) begin
+        if (pass == 0 && step == 0) begin
+          // The first gate of pass 0 seeds the track whatever its flags
+          phi = z;
+          slope = 0;
+          count = 0;
+        end else if (word[RAY_REPLACED] || word[RAY_LOW_SNR]) begin
           phi = predicted;
           word[31:16] = 16'(predicted >>> 8);
+          word[RAY_REPLACED] = 1'b1;
           ray[gate] = word;
         end else if (magnitude > threshold) begin
           count++;
