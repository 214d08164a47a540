--- a/model/dpm_model.sv
+++ b/model/dpm_model.sv
@@ -143,11 +143,17 @@
     return words;
   endfunction
 
+  // From release 2.1 a pass_count of 0 is valid and read as one pass, since
+  // the ray descriptor loads 1 where the descriptor holds 0
+  function automatic int ray_passes(dwell_t d);
+    return (d.pass_count == 3'd0) ? 1 : int'(d.pass_count);
+  endfunction
+
   function automatic bit descriptor_in_range(dwell_t d);
     /* verilator no_inline_task */
     return d.gate_count >= 1 && d.gate_count <= 512
         && d.pulse_count >= 8 && d.pulse_count <= 64
-        && d.pass_count >= 1 && d.pass_count <= 6
+        && ray_passes(d) >= 1 && ray_passes(d) <= 6
         && d.outlier_run >= 1;
   endfunction
 
@@ -472,7 +478,7 @@
 
   function automatic void kdp_track(dwell_t d, ref logic [31:0] ray[$], ref logic [15:0] kdp[$]);
     int gates = int'(d.gate_count);
-    int passes = int'(d.pass_count);
+    int passes = ray_passes(d);
     int run = int'(d.outlier_run);
     longint threshold = longint'(d.outlier_threshold) << 8;
     longint phi = 0;
