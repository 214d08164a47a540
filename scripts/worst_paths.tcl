# =============================================================================
# worst_paths.tcl : worst setup paths at ss and the tree's share
# =============================================================================
# A report, not a check. DPM_CHECK_INPUT names a stage database or the
# layout that sign-off exported; DPM_PATHS_SPEF names slow-corner parasitics
# for it (sign-off's own, or the flow's). Without them a placed database is
# timed with ideal clocks and the placer's estimate, a later one with
# propagated clocks, and a globally routed one with the router's estimate.
# Only the slow corner is loaded, as in sign-off. DPM_PATHS_ENDPOINTS names a
# file of endpoint pins to time; otherwise the DPM_PATHS_COUNT (10) worst
# endpoints are taken. The tree's share of a path is the late launch arrival
# less the early capture arrival less the reconvergence credit.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_check.tcl]

set corners {slow}
set input [open_check_input]
set stage [file rootname [file tail $input]]
set count [expr {[info exists ::env(DPM_PATHS_COUNT)] ? $::env(DPM_PATHS_COUNT) : 10}]

# -----------------------------------------------------------------------------
# Parasitics and clocks
# -----------------------------------------------------------------------------
if {$stage ni {2_floorplan 3_place}} {
  set ::clock_tree_built 1
}
read_constraints
if {[info exists ::env(DPM_PATHS_SPEF)] && $::env(DPM_PATHS_SPEF) ne ""} {
  read_spef $::env(DPM_PATHS_SPEF)
  set wires "extracted, [file tail $::env(DPM_PATHS_SPEF)]"
} elseif {$stage in {2_floorplan 3_place}} {
  estimate_parasitics -placement
  set wires "placement estimate, ideal clocks"
} elseif {[string match "*_grt" $stage]} {
  estimate_parasitics -global_routing
  set wires "global route estimate"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
if {$stage ni {2_floorplan 3_place}} {
  set_propagated_clock [all_clocks]
}
puts "PATHS $stage at ss, $wires"

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------
set endpoints {}
if {[info exists ::env(DPM_PATHS_ENDPOINTS)]} {
  set handle [open $::env(DPM_PATHS_ENDPOINTS)]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend endpoints $line
    }
  }
  close $handle
  if {[llength $endpoints] == 0} {
    error "no endpoint in $::env(DPM_PATHS_ENDPOINTS)"
  }
} else {
  # The count applies to each path group, so the groups are merged and cut
  set found {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  foreach item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
    lappend endpoints [lindex $item 1]
  }
}

# -----------------------------------------------------------------------------
# One path per endpoint
# -----------------------------------------------------------------------------
puts [format "PATH %4s %8s %8s %8s %7s %7s  %s" rank slack launch capture credit tree "start -> end"]
set rank 0
foreach end_name $endpoints {
  incr rank
  lassign [path_figures $end_name] slack start launch capture crpr
  if {$launch eq ""} {
    puts [format "PATH %4d %8.4f %8s %8s %7s %7s  %s -> %s" $rank $slack - - - - $start $end_name]
    continue
  }
  set tree [expr {$launch - $capture - $crpr}]
  puts [format "PATH %4d %8.4f %8.4f %8.4f %7.4f %7.4f  %s -> %s" $rank $slack $launch $capture $crpr $tree \
          $start $end_name]
}
