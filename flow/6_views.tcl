# =============================================================================
# 6_views.tcl : Liberty view of the final block at one corner
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl

set view_corner $::env(DPM_VIEW_CORNER)
set corners [list $view_corner]

# The integrating level supplies its own drivers, so the SDC's driving cells
# are left out of the view.
proc set_driving_cell {args} {}

set ::clock_tree_built 1
open_stage 6_final
read_spef $build_dir/6_final.$view_corner.spef

set design_name [[ord::get_db_block] getName]
write_timing_model -corner $view_corner -library_name ${design_name}_$view_corner \
  -cell_name $design_name $build_dir/${design_name}_$view_corner.lib

# The view states the block's outline as its area, and says that its SRAM
# paths rest on the typical-only macro view.
set die [[ord::get_db_block] getDieArea]
set die_area [expr {[$die dx] * [$die dy] / 1e6}]
set view_file $build_dir/${design_name}_$view_corner.lib
set handle [open $view_file]
set text [read $handle]
close $handle
set note "Estimate: arcs through the SRAM macros rest on their typical-only view, with 10% derates"
if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
  error "no library comment in $view_file"
}
set area_pattern "(cell \\(\"$design_name\"\\) \\{\\s*area : )\[0-9.\]+;"
if {![regsub $area_pattern $text "\\1[format %.3f $die_area];" text]} {
  error "no cell area in $view_file"
}
set handle [open $view_file w]
puts -nonewline $handle $text
close $handle
puts "6_views: $view_file"
