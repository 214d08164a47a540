# =============================================================================
# tracker_loop.tcl : KDP tracker state loop slack at the slow corner
# =============================================================================
# A report, not a check. The loop runs from the phase and slope registers
# through stage 1 to its registers, and from those back to phase and slope.
# Prints the worst setup path into each register group as LOOP lines, then
# the worst path into the slope register in full.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_check.tcl]

open_check_input
read_constraints
read_spef -corner slow $build_dir/6_final.slow.spef
set_propagated_clock [all_clocks]

set groups {phase slope stage1_predicted stage1_innovation stage1_reseed stage1_coast outliers}
foreach group $groups {
  set pins [get_pins -quiet -hierarchical "*u_tracker.${group}*/D"]
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet -hierarchical "*u_tracker?${group}*/D"]
  }
  if {[llength $pins] == 0} {
    error "no register of the tracker group $group"
  }
  set path [lindex [find_timing_paths -path_delay max -scene slow -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path into the tracker group $group"
  }
  puts [format "LOOP %-18s %8.3f ns  %s -> %s" $group [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -scene slow -to [get_pins -hierarchical "*u_tracker?slope*/D"] -fields {slew cap fanout} -digits 3
