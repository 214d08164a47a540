# =============================================================================
# check_hold_buffers.tcl : hold-buffer share of the cell area
# =============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_check.tcl]

# The requirements allow hold buffers under 8% of the cell area
set hold_area_limit_pct 8.0

run_check hold_buffers {
  open_check_input
  set areas [cell_areas]
  set area [dict get $areas area]
  if {$area <= 0.0} {
    error "no standard cells in the design"
  }
  set share [expr {100.0 * [dict get $areas hold_area] / $area}]
  report_figure placed_cells [dict get $areas cells]
  report_figure cell_area_um2 [format "%.1f" $area]
  report_figure hold_area_um2 [format "%.1f" [dict get $areas hold_area]]
  report_figure hold_area_pct [format "%.2f" $share]
  expr {$share < $hold_area_limit_pct ? "pass" : "fail"}
}
