# =============================================================================
# 4_cts.tcl : clock tree choice, post-tree repair and legalization
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl

# -----------------------------------------------------------------------------
# Tree choice
# -----------------------------------------------------------------------------
# The tree was built twice from the placed design, with and without regard to
# the data paths, each in a session of its own, because a tree built over an
# earlier one in the same session did not repeat it (8 lanes: register mean
# 3.467 ns on the second build against 2.963 ns on the first). A build whose
# late insertion passes the stop below is never kept. Of two builds within
# it, the one with the better worst setup slack at ss is kept, and the lower
# register mean decides within 0.01 ns of slack.
proc tree_build_figures {regard} {
  global build_dir
  set handle [open $build_dir/4_tree_$regard.figures]
  set figures [read $handle]
  close $handle
  foreach name {register_mean_ns insertion_max_ns setup_wns_ns} {
    if {![dict exists $figures $name]} {
      error "4_cts: no $name in 4_tree_$regard.figures"
    }
  }
  return $figures
}

set kept {}
foreach regard {timing none} {
  set figures($regard) [tree_build_figures $regard]
  set insertion [dict get $figures($regard) insertion_max_ns]
  set within [expr {$insertion <= $tree_insertion_limit}]
  puts [format "TREE build %-6s insertion %.3f ns (%s), register mean %.3f ns, setup WNS at ss %.3f ns" \
          $regard $insertion [expr {$within ? "within the stop" : "over the stop"}] \
          [dict get $figures($regard) register_mean_ns] [dict get $figures($regard) setup_wns_ns]]
  if {$within} {
    lappend kept $regard
  }
}
if {[llength $kept] == 0} {
  error "4_cts: both tree builds pass the $tree_insertion_limit ns stop"
}
set tree_regard [lindex $kept 0]
if {[llength $kept] == 2} {
  set slack_timing [dict get $figures(timing) setup_wns_ns]
  set slack_none   [dict get $figures(none) setup_wns_ns]
  if {abs($slack_timing - $slack_none) > 0.01} {
    set tree_regard [expr {$slack_timing > $slack_none ? "timing" : "none"}]
  } else {
    set mean_timing [dict get $figures(timing) register_mean_ns]
    set mean_none   [dict get $figures(none) register_mean_ns]
    set tree_regard [expr {$mean_timing <= $mean_none ? "timing" : "none"}]
  }
}
puts "TREE kept: $tree_regard"

# With the tree in place, the SDC propagates the clocks and sets the port
# budgets from the mean arrival at the registers.
set ::clock_tree_built 1
open_stage 4_tree_$tree_regard
set_placement_padding -masters $tie_cell -left 1 -right 1
report_figure tree_regard $tree_regard
log_step "open"

# -----------------------------------------------------------------------------
# Tree as built
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_figures
report_stage "4_cts tree"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
log_step "repair_design"

repair_timing -setup -setup_margin [dict get $setup_margin tree]
log_step "repair_timing setup"

# Hold is repaired with every corner loaded. The fast corner binds, and the
# margin covers the drift from estimated to extracted wires.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
log_step "repair_timing hold"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
log_step "detailed_placement"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
set tree_figures [report_clock_figures]
report_stage "4_cts"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

# -----------------------------------------------------------------------------
# Insertion stop
# -----------------------------------------------------------------------------
set late_insertion [dict get $tree_figures insertion_max_ns]
if {$late_insertion > $tree_insertion_limit} {
  error "4_cts: late insertion of clk_core at ss is $late_insertion ns, above $tree_insertion_limit ns"
}
puts "TREE late insertion at ss $late_insertion ns, within $tree_insertion_limit ns"

save_stage 4_cts 1
log_step "saved"
