# =============================================================================
# lag_paths.tcl : worst setup paths into the lag array at the slow corner
# =============================================================================
# A report, not a check: the final database with the slow corner's extracted
# parasitics, the functional constraints and propagated clocks. Prints the
# worst setup path to each of the lag array's worst endpoints (registers named
# u_lag/...) as PATH lines, then the worst one in full. DPM_PATHS sets how
# many endpoints are listed (10).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_check.tcl]

set count [expr {[info exists ::env(DPM_PATHS)] ? $::env(DPM_PATHS) : 10}]

open_check_input
read_constraints
read_spef -corner slow $build_dir/6_final.slow.spef
read_spef -corner fast $build_dir/6_final.fast.spef
set_propagated_clock [all_clocks]

set listed 0
set worst ""
foreach path [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 3.0] {
  set end_pin [get_full_name [get_property $path endpoint]]
  if {![string match {u_lag/*} $end_pin]} {
    continue
  }
  set start_pin [get_full_name [get_property $path startpoint]]
  puts [format "PATH %8.3f ns  %s -> %s" [get_property $path slack] $start_pin $end_pin]
  if {$worst eq ""} {
    set worst $end_pin
  }
  incr listed
  if {$listed >= $count} {
    break
  }
}
if {$worst eq ""} {
  error "no lag array endpoint within 3 ns of slack"
}
report_checks -path_delay max -scene slow -to [get_pins $worst] -fields {slew cap fanout} -digits 3
