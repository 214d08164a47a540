--- a/rtl/dpm_kdp_tracker.sv
+++ b/rtl/dpm_kdp_tracker.sv
@@ -45,7 +45,8 @@
   logic [3:0]  outliers_next;
 
   assign measured   = {word[31:16], 8'h00};
-  assign replaced   = word[2];
+  // Release 1.3: a gate whose stored REPLACED or LOW_SNR flag is set coasts
+  assign replaced   = word[2] | word[0];
   assign slope_step = {{8{slope[23]}}, slope[23:8]};
   assign predicted  = forward ? phase + slope_step : phase - slope_step;
   assign innovation = measured - predicted;
--- a/rtl/dpm_range.sv
+++ b/rtl/dpm_range.sv
@@ -131,6 +131,7 @@
   logic [19:0]               unwrapped;
   logic [9:0]                position;
   logic [9:0]                position_next;
+  logic                      hold_phase;
 
   dpm_clock_gate u_cg_window (
     .clk         (clk),
@@ -139,7 +140,11 @@
     .gated_clk   (window_clk)
   );
 
-  assign phase_step = input_phidp - phidp_last;
+  // Release 1.3: a low-SNR gate other than gate 0 takes no phase step and is
+  // not kept as the previous phase, so the next gate steps from the last
+  // gate without LOW_SNR
+  assign hold_phase = input_side[0] & ~first_gate;
+  assign phase_step = hold_phase ? 16'h0000 : input_phidp - phidp_last;
   assign unwrapped  = first_gate ? {4'h0, input_phidp}
                                  : window[FIR_TAPS-1] + {{4{phase_step[15]}}, phase_step};
 
@@ -167,7 +172,7 @@
       position     <= position_next;
     end
 
-    if (accept) begin
+    if (accept && !hold_phase) begin
       phidp_last <= input_phidp;
     end
   end
