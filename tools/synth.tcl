# =============================================================================
# synth.tcl : gatesyn synthesis of the moment processor
# =============================================================================
# Arguments: output folder, then the RTL files
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Clock-tree, delay and low-power cells stay on the approved list for layout,
# but logic is built without them.
read_liberty -dont_use {*__clkbuf_* *__clkinv* *__clkdlybuf* *__dlymetal* *__lpflow_* *__probe* *__macro_sparecell} \
    build/cells/sky130_fd_sc_hd__ss_100C_1v60.lib

# Macros last, since the first library sets the units
read_liberty build/cells/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_lef -tech $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef build/cells/sky130_fd_sc_hd.lef
read_lef build/cells/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# Defines of the design description, such as DPM_LANES=8 for dpm8
set defines {}
if {[info exists ::env(DPM_RTL_DEFINES)]} {
  foreach define $::env(DPM_RTL_DEFINES) {
    lappend defines -D $define
  }
}
read_slang -top dpm {*}$defines {*}$rtl_files

set_thread_count 4

# Both resets, so that the power-up analysis counts the clk_in domain too
set_reset_inputs rst_in_n rst_core_n

# Registers pair by name with the RTL for the sign-off register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Large units keep their hierarchy, since a flat build came out slower and larger
set_keep_hierarchy dpm_input_fifo dpm_sequencer dpm_lag_array dpm_moments dpm_range dpm_kdp dpm_output

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The grade's functional constraints (DPM_SDC from make), which source the
# common body beside them
read_sdc -read_dir /opt/signoff $::env(DPM_SDC)
if {[llength [get_clocks -quiet clk_core]] == 0} {
  error "no clk_core clock from $::env(DPM_SDC)"
}

# Layout margin: synthesis builds for a late derate 5% over the sign-off one
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/dpm.v
write_register_record $out_dir/registers.tsv

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                                    > $out_dir/results.rpt
report_cell_usage                                 > $out_dir/cells.rpt
report_design_area                                > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5  > $out_dir/paths.rpt
report_estimate -path_count 10                    > $out_dir/estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
