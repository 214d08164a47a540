--- a/tb/dpm_tb.sv
+++ b/tb/dpm_tb.sv
@@ -311,6 +311,7 @@
       "gates":       run_gates();
       "saturation":  run_saturation();
       "rain":        run_rain();
+      "rain_gaps":   run_rain_gaps();
       "random":      run_random();
       "bursts":      run_bursts();
       default:       bench.fail($sformatf("unknown test %s", test_name));
@@ -927,6 +928,146 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Rain cells with low-SNR gaps
+  // ---------------------------------------------------------------------------
+  // Each cell holds runs of receiver-noise gates, one of them longer than
+  // outlier_run, and a winding run of three echoes too weak for
+  // snr_threshold. The echoes step PhiDP by +0.35 turn a gate from the last
+  // rain gate, so an unwrap through every gate gains a whole turn there. The
+  // rain tolerances apply over each cell, gaps included.
+  //
+  // The dwell runs one pass. The slope correction keeps its sign in backward
+  // passes, so after several passes the last one can enter the first cell
+  // with a slope error that lasts beyond gate 40, with or without gaps.
+  localparam int GAPS_GATES           = 300;
+  localparam int GAPS_FIRST[2]        = '{20, 170};
+  localparam int GAPS_LAST[2]         = '{150, 290};
+  localparam int GAPS_NOISE[4]        = '{70, 115, 240, 255};
+  localparam int GAPS_NOISE_LENGTH[4] = '{8, 1, 2, 7};
+  localparam int GAPS_WINDING[2]      = '{100, 225};
+  localparam int GAPS_WINDING_LENGTH  = 3;
+  localparam int GAPS_PHASE_GAIN      = 12;
+  localparam int GAPS_SLOPE_GAIN      = 12;
+
+  typedef enum int {GATE_RAIN, GATE_NOISE, GATE_WINDING} scene_gate_t;
+
+  function automatic scene_gate_t gaps_kind(int g);
+    for (int i = 0; i < 4; i++)
+      if (g >= GAPS_NOISE[i] && g < GAPS_NOISE[i] + GAPS_NOISE_LENGTH[i])
+        return GATE_NOISE;
+    for (int i = 0; i < 2; i++)
+      if (g >= GAPS_WINDING[i] && g < GAPS_WINDING[i] + GAPS_WINDING_LENGTH)
+        return GATE_WINDING;
+    for (int i = 0; i < 2; i++)
+      if (g >= GAPS_FIRST[i] && g < GAPS_LAST[i])
+        return GATE_RAIN;
+    return GATE_NOISE;
+  endfunction
+
+  // Words that passed the exact comparison, from 40 gates after the cell's
+  // start to 20 before its end
+  task automatic check_cell(int number, real slope);
+    int first = GAPS_FIRST[number - 1];
+    int last = GAPS_LAST[number - 1];
+    real truth = slope * 1048576.0;
+    real error;
+    real mean = 0.0;
+    real worst = 0.0;
+    int worst_gate = first + 40;
+    int kdp;
+
+    for (int g = first + 40; g < last - 20; g++) begin
+      kdp = int'($signed(bench.last_checked[GAPS_GATES + g / 7][111 - 16 * (g % 7) -: 16]));
+      error = (real'(kdp) - truth) / truth;
+      mean += error / real'(last - first - 60);
+      if (error < 0.0)
+        error = -error;
+      if (error > worst) begin
+        worst = error;
+        worst_gate = g;
+      end
+    end
+    $display("rain_gaps: cell %0d, gates %0d to %0d at %0.3f deg per gate, mean KDP error %0.1f%%, worst %0.1f%% at gate %0d",
+             number, first, last - 1, slope * 360.0, mean * 100.0, worst * 100.0, worst_gate);
+    if (mean > RAIN_MEAN_TOLERANCE || mean < -RAIN_MEAN_TOLERANCE)
+      bench.fail($sformatf("mean KDP of cell %0d outside its tolerance", number));
+    if (worst > RAIN_GATE_TOLERANCE)
+      bench.fail($sformatf("KDP of a gate of cell %0d outside its tolerance", number));
+  endtask
+
+  task automatic run_rain_gaps();
+    real  slope[2];
+    real  phase = uniform();
+    real  echo = 0.0;
+    int   cell_index;
+    int   steps;
+    int   direct;
+    bit   low_snr;
+
+    slope[0] = (1.2 + 0.6 * uniform()) / 360.0;
+    slope[1] = (0.4 + 0.3 * uniform()) / 360.0;
+
+    dwell = default_dwell(GAPS_GATES, 16, 1);
+    dwell.prescale = 4'd6;
+    smooth_taps(dwell, 8);
+    rising_gains(dwell, GAPS_PHASE_GAIN, GAPS_SLOPE_GAIN);
+
+    clear_samples(samples, GAPS_GATES, 16);
+    for (int g = 0; g < GAPS_GATES; g++) begin
+      cell_index = (g < GAPS_FIRST[1]) ? 0 : 1;
+      if (g == GAPS_FIRST[1])
+        phase = uniform();
+      if (g >= GAPS_FIRST[cell_index] && g < GAPS_LAST[cell_index])
+        phase += slope[cell_index];
+      case (gaps_kind(g))
+        GATE_RAIN: begin
+          add_gate(samples, GAPS_GATES, 16, g, 3000.0, 1.0, 0.1, phase, 0.995, 0.1, 30.0);
+          echo = phase;
+        end
+        GATE_WINDING: begin
+          echo += 0.35;
+          add_gate(samples, GAPS_GATES, 16, g, 100.0, 1.0, 0.1, echo, 0.995, 0.1, 30.0);
+        end
+        default:
+          add_noise_gate(samples, GAPS_GATES, 16, g, 30.0);
+      endcase
+    end
+    bench.send_descriptor(dwell);
+    void'(bench.send_data(samples));
+    drain();
+
+    if (bench.rays_checked == 0)
+      return;
+    $display("rain_gaps: %0d pass, outlier_run %0d, gains zero below bin 12, phase gains %0d %0d %0d %0d and slope gains %0d %0d %0d %0d in bins 12 to 15",
+             dwell.pass_count, dwell.outlier_run,
+             dwell.gains[12][5:0], dwell.gains[13][5:0], dwell.gains[14][5:0], dwell.gains[15][5:0],
+             dwell.gains[12][11:6], dwell.gains[13][11:6], dwell.gains[14][11:6], dwell.gains[15][11:6]);
+
+    // Scene as built
+    for (int g = 0; g < GAPS_GATES; g++) begin
+      low_snr = bench.last_checked[g][FLAG_LOW_SNR];
+      if (low_snr != (gaps_kind(g) != GATE_RAIN))
+        bench.fail($sformatf("gate %0d has LOW_SNR %0b against the scene", g, low_snr));
+    end
+
+    // Steps through each winding run against the direct step across it
+    for (int i = 0; i < 2; i++) begin
+      steps = 0;
+      for (int g = GAPS_WINDING[i]; g <= GAPS_WINDING[i] + GAPS_WINDING_LENGTH; g++)
+        steps += int'($signed(16'(bench.last_checked[g][31:16] - bench.last_checked[g - 1][31:16])));
+      direct = int'($signed(16'(bench.last_checked[GAPS_WINDING[i] + GAPS_WINDING_LENGTH][31:16]
+                               - bench.last_checked[GAPS_WINDING[i] - 1][31:16])));
+      $display("rain_gaps: winding run at gate %0d, steps through it exceed the direct step by %0d (one turn is 65536)",
+               GAPS_WINDING[i], steps - direct);
+      if (steps - direct != 65536)
+        bench.fail($sformatf("winding run at gate %0d does not gain a turn", GAPS_WINDING[i]));
+    end
+
+    check_cell(1, slope[0]);
+    check_cell(2, slope[1]);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Back-pressure bursts
   // ---------------------------------------------------------------------------
   // The reader stops for 200 cycles after the first KDP word of each ray, on
