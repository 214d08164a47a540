# =============================================================================
# check_tree.tcl : clk_core insertion stop of the clock tree stage
# =============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_check.tcl]

# The clock tree stage's database unless DPM_CHECK_INPUT names another
if {![info exists ::env(DPM_CHECK_INPUT)]} {
  set ::env(DPM_CHECK_INPUT) $build_dir/4_cts.odb
}

run_check tree {
  open_check_input
  set ::clock_tree_built 1
  read_constraints
  if {[is_routed]} {
    extract_corners check_tree
    puts "CHECK parasitics extracted"
  } elseif {[is_placed]} {
    estimate_parasitics -placement
    puts "CHECK parasitics estimated from placement"
  } else {
    error "the design is not placed"
  }

  set figures [report_tree_figures clk_core slow]
  set late [dict get $figures insertion_max_ns]
  puts [format "CHECK late insertion at ss %.3f ns, limit %.3f ns, register mean %.3f ns" \
          $late $tree_insertion_limit [dict get $figures register_mean_ns]]
  expr {$late <= $tree_insertion_limit ? "pass" : "fail"}
}
