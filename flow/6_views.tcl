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
puts "6_views: $build_dir/${design_name}_$view_corner.lib"
