# =============================================================================
# 5_route.tcl : global route, antenna repair and detailed route
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl

set ::clock_tree_built 1
open_stage 4_cts
set_placement_padding -masters $tie_cell -left 1 -right 1
log_step "open"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Lower layers lose most capacity to pin access and the met1 rails. met4 also
# carries the power straps, which the router sees as obstructions already.
# With 0.45 on met1, 0.35 on met2 and 0.15 on met3, the faster grade's
# moment and range logic left up to 5 gcell edges one track over the adjusted
# capacity, each with free tracks, on met2 beside a met4 strap's vias among
# them; 0.40, 0.30 and 0.10 route it with no overflow.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The router writes the congestion report only while gcell edges stay over
# their adjusted capacity, so an old report is removed first.
set congestion_report $build_dir/5_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
report_figure global_route_overflow [congestion_overflow $congestion_report]
log_step "global_route"

estimate_parasitics -global_routing
report_stage "5_route global"

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin [dict get $setup_margin route]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
log_step "repair on global routes"

# Antennas are cured by diodes while the wiring is still only guides
set antenna_diode sky130_fd_sc_hd__diode_2

# The router reads the side-area ratio of long met4 nets at under half the
# figure that the open timer's antenna check gives them, so the repair aims
# at 35% of each limit rather than at the limit.
set antenna_margin 65
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
log_step "repair_antennas"

estimate_parasitics -global_routing
report_stage "5_route repaired"
save_stage 5_route_grt

# -----------------------------------------------------------------------------
# Gate before detailed route
# -----------------------------------------------------------------------------
# The layer adjustments hold back a reserve for the detailed router. A few
# gcell edges that reach into that reserve are left to it, but overflow above
# the gate, or setup missed by more than the gate, sends the design back to
# placement. DPM_ROUTE_ANYWAY=1 overrides the gate for diagnosis.
set route_gate_overflow 100
set route_gate_ns       -0.30
set gate_overflow [congestion_overflow $congestion_report]
set gate_wns      [worst_slack -max -corner slow]
report_figure global_route_overflow $gate_overflow
if {![info exists ::env(DPM_ROUTE_ANYWAY)]} {
  if {$gate_overflow > $route_gate_overflow} {
    error "5_route: $gate_overflow tracks of global-route overflow, above $route_gate_overflow"
  }
  if {$gate_wns < $route_gate_ns} {
    error "5_route: setup slack $gate_wns ns at the global route is below $route_gate_ns ns"
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set drc_report $build_dir/5_route_drc.rpt
detailed_route \
  -output_drc           $drc_report \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer    $signal_layer_max \
  -verbose              1
report_figure drc_markers [drt::detailed_route_num_drvs]
log_step "detailed_route"

# Long nets rerouted by the cure can break the rule again
for {set round 1} {$round <= 3} {incr round} {
  set antenna_count [check_antennas -report_file $build_dir/5_route_antenna.rpt]
  report_figure antenna_violations_$round $antenna_count
  if {$antenna_count == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -verbose              1
  report_figure drc_markers [drt::detailed_route_num_drvs]
  log_step "antenna round $round"
}

# The DEF is written before extraction, which drops the router's patches
save_stage 5_route 1
log_step "saved"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
extract_corners 5_route
log_step "extract_parasitics"
report_clock_figures
report_stage "5_route"
set drc_count     [drt::detailed_route_num_drvs]
set antenna_count [check_antennas]
report_figure drc_markers $drc_count
report_figure antenna_violations $antenna_count
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

# The database is saved for diagnosis, but the flow stops here
if {$drc_count > 0 || $antenna_count > 0} {
  error "5_route: $drc_count routing violations and $antenna_count antenna violations left"
}
