{
  "top": "dpm",
  "files": [
    "build/eco/src/rtl/dpm_pkg.sv",
    "build/eco/src/rtl/dpm.sv",
    "build/eco/src/rtl/dpm_clock_gate.sv",
    "build/eco/src/rtl/dpm_cordic.sv",
    "build/eco/src/rtl/dpm_input_fifo.sv",
    "build/eco/src/rtl/dpm_kdp.sv",
    "build/eco/src/rtl/dpm_kdp_pack.sv",
    "build/eco/src/rtl/dpm_kdp_tracker.sv",
    "build/eco/src/rtl/dpm_lag_accumulator.sv",
    "build/eco/src/rtl/dpm_lag_array.sv",
    "build/eco/src/rtl/dpm_lag_lanes.sv",
    "build/eco/src/rtl/dpm_lag_terms.sv",
    "build/eco/src/rtl/dpm_log2.sv",
    "build/eco/src/rtl/dpm_moments.sv",
    "build/eco/src/rtl/dpm_output.sv",
    "build/eco/src/rtl/dpm_range.sv",
    "build/eco/src/rtl/dpm_range_mac.sv",
    "build/eco/src/rtl/dpm_reset_sync.sv",
    "build/eco/src/rtl/dpm_sequencer.sv",
    "build/eco/src/rtl/dpm_sram.sv",
    "build/eco/src/rtl/dpm_sync.sv",
    "build/eco/src/rtl/dpm_tables_atan.sv",
    "build/eco/src/rtl/dpm_tables_log.sv",
    "build/eco/src/rtl/dpm_tables_rho.sv",
    "build/eco/src/rtl/dpm_tables_width.sv"
  ],
  "defines": [
    "DPM_LANES=8"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.8,
      "target_ns": 12.8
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
      "build/eco/src/model/dpm_model.sv",
      "build/eco/src/tb/dpm_tb_scene.sv",
      "build/eco/src/tb/dpm_tb_stream.sv",
      "build/eco/src/tb/dpm_tb.sv"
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
  "model": "build/eco/src/model/dpm_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dpm_func.sdc"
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
