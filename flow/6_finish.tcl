# =============================================================================
# 6_finish.tcl : fill, final database, netlist and hand-off views
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl

# The timing ECO runs on the routed database before fill, so that its new
# cells find free sites. This stage always starts from the ECO result.
set ::clock_tree_built 1
open_stage 7_eco
log_step "open"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Fill cells only. Decap cells placed after routing can break spacing to the
# wires already on met1.
filler_placement $fill_cells
global_connect
check_placement
log_step "filler_placement"

# -----------------------------------------------------------------------------
# Final database and netlist
# -----------------------------------------------------------------------------
save_stage 6_final 1

set physical_only [concat $fill_cells $tap_master]
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_verilog -remove_cells $physical_only -include_pwr_gnd $build_dir/6_final_pg.v
log_step "saved"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
set design_name [[ord::get_db_block] getName]
write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
write_sdc $build_dir/$design_name.sdc
extract_corners 6_final typical
log_step "extract_parasitics"

# Each Liberty view is written in a session with its own corner alone, since
# a session with several corners mixes their clock-to-output delays.
foreach corner {slow typical fast} {
  set ::env(DPM_VIEW_CORNER) $corner
  exec [info nameofexecutable] -exit -no_splash $flow_dir/6_views.tcl >@ stdout 2>@ stderr
}
log_step "timing views"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_clock_figures
report_stage "6_final"
report_figure antenna_violations [check_antennas]
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
