.. =============================================================================
.. r21_release_2_1.rst : release 2.1 sign-off from clean checkouts
.. =============================================================================

=====================================
Run r21: Release 2.1
=====================================

Run r21 is the sign-off of release 2.1, commit ``01b4704``. Two clones of it
stood beside the lock of the specification, each with an empty build folder,
and every command ran without ``HOME`` and without ``--record``. One clone
ran ``make signoff-dpm-meco``, ``make handoff-dpm-meco``, ``make signoff``
and ``make handoff``; the other ``make signoff-dpm8-meco``, ``make
handoff-dpm8-meco``, ``make signoff-dpm8`` and ``make handoff-dpm8``. The
record checks compared the rows of closure run r20 (ECO blocks) and r18
(release 2.0). A first attempt at ``871e097`` stopped in the ECO blocks' own
checks, since the GDS comparison found no release 2.0 GDS in a clean build
folder; ``01b4704`` builds it first, and nothing else changed.

1 Verdicts
==========

The last lines of the four reports:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 247 s
    OPEN  mutants      1 of 2 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1424 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=89.386 period_ns=12.8 setup_slack_ns=0.60977 hold_slack_ns=0.11745 ...
    SIGNOFF OPEN dpm_meco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
    PASS  frozen       7 of 7 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1476 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=105.13 period_ns=12.8 setup_slack_ns=0.40476 hold_slack_ns=0.11314 ...
    SIGNOFF PASS dpm8_meco: 32 passed; not applicable: levels, faults
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=89.385 period_ns=12.8 setup_slack_ns=0.6095 hold_slack_ns=0.11745 ...
    SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=105.13 period_ns=12.8 setup_slack_ns=0.40506 hold_slack_ns=0.11308 ...
    SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

Release 2.0's verdicts and recorded figures equal run r19's: the head, with
release 2.1's files beside release 2.0's, still builds and judges release
2.0 as released.

Every figure of the ECO blocks equals closure run r20's. The 4-lane draw
caught 25 of 30 (survivors 13, 16, 26, 31 and 32) and the 8-lane draw 27 of
30 (14, 26 and 32). The RTL comparison proved 8,467 of 8,829 and 8,640 of
9,216 registers' next states and found no difference in its 64 random runs.
The frozen items found 0 changes and the goals cells_added, cells_removed,
cells_resized and cells_moved read 0 in both blocks.

2 The ECO, own checks and hand-offs
===================================

The ECO script's log lines (spares, traced gates, slack before and after)
equal those of run r20 in both blocks. The own checks of ``make
signoff-dpm-meco`` and ``make signoff-dpm8-meco`` passed, among them:

.. code-block:: text

    gds_layers: PASS, 51 layers compared, changed on mcon, metal and via layers: 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20, changed on layers that must stay: none, 509907 placed instances identical, ...
    CLOCKWIRE 0 of 1093 clock nets changed, 0 pins on them
    gds_layers: PASS, 51 layers compared, changed on mcon, metal and via layers: 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20, changed on layers that must stay: none, 513088 placed instances identical, ...
    CLOCKWIRE 0 of 1203 clock nets changed, 0 pins on them

``make handoff-dpm-meco`` and ``make handoff-dpm8-meco`` passed 30 checks
each, the twin check against release 2.0's LEF (223 pins, 379 shapes) among
them, and both manifests name ``01b47049e90f`` as clean.
``make handoff`` (26 checks) and ``make handoff-dpm8`` (30 checks) built
release 2.0's hand-offs again in the same clones.

The sustained-part power of the ECO blocks (``make power-sustained
BLOCK=dpm_meco`` and ``BLOCK=dpm8_meco``, in the working checkout at
``7ef1d6d`` and ``01b4704`` on the build of run r20, which the ECO logs show
equal to this run's) was 90.82 mW with 0.293% and 0.300% drop on VDD and VSS,
and 110.7 mW with 0.342% and 0.350%, as release 2.0's.

3 The patches
=============

The three patches of ``eco/pass_zero/`` at ``01b4704``, in full.

``rtl.patch``:

.. code-block:: diff

    --- a/rtl/dpm_sequencer.sv
    +++ b/rtl/dpm_sequencer.sv
    @@ -142,7 +142,8 @@
           desc_range_bad = 1'b1;
         if ((in_data[22:16] < 7'd8) | (in_data[22:16] > 7'd64))
           desc_range_bad = 1'b1;
    -    if ((in_data[34:32] == 3'd0) | (in_data[34:32] > 3'd6))
    +    // Release 2.1: a pass count of 0 is valid and runs one pass
    +    if (in_data[34:32] == 3'd7)
           desc_range_bad = 1'b1;
         if (in_data[43:40] == 4'd0)
           desc_range_bad = 1'b1;
    @@ -527,6 +528,8 @@
           end else begin
             value.desc   <= desc;
             value.number <= ray_count;
    +        // Release 2.1: a descriptor's pass count of 0 loads as 1
    +        value.desc.pass_count[0] <= desc.pass_count[0] | ~(desc.pass_count[1] | desc.pass_count[2]);
           end
         end
     

``model.patch``:

.. code-block:: diff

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

``tb.patch``:

.. code-block:: diff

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
