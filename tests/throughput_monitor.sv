// =============================================================================
// throughput_monitor.sv : where the sample stream waits, in the workload run
// =============================================================================
// A second top beside the testbench, read only by the throughput run. It
// watches the design through hierarchical names and changes nothing. Each core
// cycle in which the sequencer holds a data word back is counted under the
// first reason that applies:
//   output  the output FIFO has stopped the pipeline (adv low)
//   slot    the sample slot is still full: the lanes' pace, SAMPLE_CYC cycles
//   kdp     the first word of a ray's last pulse waits for the KDP tracker
//           of the ray before (the one wait that the tracker's pace causes)
//   other   pad slots, a restart or a fill
// Each run of the KDP tracker (six passes of a ray) is timed from start to
// release, and the stream port's refusals are counted in clk_in cycles.

module dpm_throughput;

  longint core_cycles    = 0;
  longint held_output    = 0;
  longint held_slot      = 0;
  longint held_kdp       = 0;
  longint held_other     = 0;
  longint kdp_busy       = 0;
  longint in_words       = 0;
  longint in_refused     = 0;
  longint kdp_start      = 0;
  longint kdp_runs       = 0;
  longint kdp_longest    = 0;
  longint first_data     = -1;
  longint last_data      = 0;
  realtime first_data_ns = 0;
  realtime last_data_ns  = 0;

  always @(posedge dpm_tb.dut.clk_core) begin
    if (dpm_tb.dut.u_seq.rst_q === 1'b0) begin
      core_cycles++;
      if (dpm_tb.dut.u_seq.in_valid && dpm_tb.dut.u_seq.data_accept) begin
        if (first_data < 0) begin
          first_data    = core_cycles;
          first_data_ns = $realtime;
        end
        last_data    = core_cycles;
        last_data_ns = $realtime;
      end
      if (dpm_tb.dut.u_seq.in_valid && !dpm_tb.dut.u_seq.in_ready) begin
        if (!dpm_tb.dut.u_seq.adv)
          held_output++;
        else if (!dpm_tb.dut.u_seq.slot_open)
          held_slot++;
        else if (dpm_tb.dut.u_seq.start_final && (|dpm_tb.dut.u_seq.slot_busy))
          held_kdp++;
        else
          held_other++;
      end
      if (dpm_tb.dut.u_kdp.busy)
        kdp_busy++;
      if (dpm_tb.dut.u_kdp.start)
        kdp_start = core_cycles;
      if (dpm_tb.dut.u_kdp.release_now) begin
        kdp_runs++;
        $display("THROUGHPUT kdp run %0d: %0d cycles from start to release", kdp_runs, core_cycles - kdp_start + 1);
        if (core_cycles - kdp_start + 1 > kdp_longest)
          kdp_longest = core_cycles - kdp_start + 1;
      end
    end
  end

  always @(posedge dpm_tb.dut.clk_in) begin
    if (dpm_tb.dut.s_valid === 1'b1) begin
      if (dpm_tb.dut.s_ready === 1'b1)
        in_words++;
      else
        in_refused++;
    end
  end

  final begin
    $display("THROUGHPUT lanes %0d, %0d core cycles a sample", dpm_pkg::LANES, dpm_pkg::SAMPLE_CYC);
    $display("THROUGHPUT core cycles after reset %0d, data words taken from cycle %0d to %0d", core_cycles, first_data, last_data);
    $display("THROUGHPUT sustained window %0.1f ns to %0.1f ns, run ends at %0.1f ns, tail %0.1f%% of the cycles",
             first_data_ns, last_data_ns, $realtime, 100.0 * (core_cycles - last_data) / core_cycles);
    $display("THROUGHPUT data word held back: output %0d, slot %0d, kdp %0d, other %0d cycles",
             held_output, held_slot, held_kdp, held_other);
    $display("THROUGHPUT kdp tracker busy %0d cycles in %0d runs, longest run %0d cycles", kdp_busy, kdp_runs, kdp_longest);
    $display("THROUGHPUT stream port: %0d words taken, %0d clk_in cycles refused", in_words, in_refused);
  end

endmodule
