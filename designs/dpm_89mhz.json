{
  "top": "dpm",
  "files": [
    "rtl/dpm_pkg.sv",
    "rtl/dpm.sv",
    "rtl/dpm_clock_gate.sv",
    "rtl/dpm_cordic.sv",
    "rtl/dpm_input_fifo.sv",
    "rtl/dpm_kdp.sv",
    "rtl/dpm_kdp_pack.sv",
    "rtl/dpm_kdp_tracker.sv",
    "rtl/dpm_lag_accumulator.sv",
    "rtl/dpm_lag_array.sv",
    "rtl/dpm_lag_lanes.sv",
    "rtl/dpm_lag_terms.sv",
    "rtl/dpm_log2.sv",
    "rtl/dpm_moments.sv",
    "rtl/dpm_output.sv",
    "rtl/dpm_range.sv",
    "rtl/dpm_range_mac.sv",
    "rtl/dpm_reset_sync.sv",
    "rtl/dpm_sequencer.sv",
    "rtl/dpm_sram.sv",
    "rtl/dpm_sync.sv",
    "rtl/dpm_tables_atan.sv",
    "rtl/dpm_tables_log.sv",
    "rtl/dpm_tables_rho.sv",
    "rtl/dpm_tables_width.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.2,
      "target_ns": 11.2
    },
    {
      "port": "clk_in",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_in_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpm_tb",
    "files": [
      "model/dpm_model.sv",
      "tb/dpm_tb_scene.sv",
      "tb/dpm_tb_stream.sv",
      "tb/dpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=descriptors",
      "+test=stalls",
      "+test=errors",
      "+test=resets",
      "+test=gates",
      "+test=saturation",
      "+test=rain",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bursts",
      "+test=rain_gaps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dpm_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dpm_89mhz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dwell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
