# =============================================================================
# unit_paths.tcl : setup slack at the slow corner by unit
# =============================================================================
# A report, not a check. Reads DPM_CHECK_INPUT (a stage database, default
# the placed one) with the block's functional constraints. A placed database
# is timed with ideal clocks and the placer's wire estimates; a database from
# the clock tree on is timed with propagated clocks, and 6_final with the
# slow corner's extracted parasitics. Each setup endpoint at the slow corner
# is given to the unit that holds its register, or to the ports. A UNIT line
# per unit gives the endpoints, the number of them under 0, 0.4 and 1.6 ns of
# slack, and the worst slack with its path. With propagated clocks a SKEW line
# per unit gives the clock arrival at the worst path's launch and capture
# registers at the slow corner, early and late, and the skew as capture minus
# launch at the late arrivals, so that the derate's spread is left out.
# DPM_UNIT_SLACK (3.0) bounds the endpoints read; a unit without one inside
# the bound reports none.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_check.tcl]

if {![info exists ::env(DPM_CHECK_INPUT)]} {
  set ::env(DPM_CHECK_INPUT) $build_dir/3_place.odb
}
set input [file normalize $::env(DPM_CHECK_INPUT)]
set bound [expr {[info exists ::env(DPM_UNIT_SLACK)] ? $::env(DPM_UNIT_SLACK) : 3.0}]
set stage [file rootname [file tail $input]]

open_check_input
if {$stage ni {2_floorplan 3_place}} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage eq "6_final"} {
  read_spef -corner slow $build_dir/6_final.slow.spef
  read_spef -corner fast $build_dir/6_final.fast.spef
  set clocks "propagated, extracted"
} elseif {$stage in {2_floorplan 3_place}} {
  estimate_parasitics -placement
  set clocks "ideal, placement estimate"
} else {
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set clocks "propagated, placement estimate"
}

# Units in the order of the plan's table, by the endpoint's instance path
set units {
  lanes     {u_lag/u_lanes* u_lag/u_terms*}      "lane multipliers and lag terms"
  lag       {u_lag/*}                             "lag array control and accumulators"
  moments   {u_mom/*}                             "CORDIC stages and log-domain moments"
  range     {u_range/*}                           "range FIR and ray SRAM writes"
  tracker   {u_kdp/u_tracker*}                    "KDP tracker loop"
  kdp       {u_kdp/*}                             "KDP packing and control"
  sequencer {u_seq/*}                             "sequencer descriptors and parse"
  output    {u_out/*}                             "output unit"
  fifo      {u_fifo/* u_rst_*}                    "input FIFO and resets"
  ports     {}                                    "output ports"
}

foreach {unit patterns text} $units {
  set count($unit) 0
  set under0($unit) 0
  set under04($unit) 0
  set under16($unit) 0
  set worst($unit) ""
}

set paths [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $bound]
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set end_name [get_full_name $end_pin]
  set slack [get_property $path slack]
  set found ""
  if {[llength [get_ports -quiet $end_name]]} {
    set found ports
  } else {
    foreach {unit patterns text} $units {
      foreach pattern $patterns {
        if {[string match $pattern $end_name]} {
          set found $unit
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
  }
  if {$found eq ""} {
    set found other
    if {![info exists count(other)]} {
      lappend units other {} "other registers"
      set count(other) 0; set under0(other) 0; set under04(other) 0; set under16(other) 0; set worst(other) ""
    }
  }
  incr count($found)
  if {$slack < 0.0} { incr under0($found) }
  if {$slack < 0.4} { incr under04($found) }
  if {$slack < 1.6} { incr under16($found) }
  if {$worst($found) eq ""} {
    set worst($found) [list $slack [get_full_name [get_property $path startpoint]] $end_name]
  }
}

puts "UNITS $stage, slow corner, clocks $clocks, endpoints within $bound ns of slack"
puts [format "UNIT %-10s %9s %7s %7s %7s %9s  %s" unit endpoints "<0" "<0.4" "<1.6" worst "worst path"]
foreach {unit patterns text} $units {
  if {$worst($unit) eq ""} {
    puts [format "UNIT %-10s %9d %7s %7s %7s %9s  %s" $unit 0 - - - - "none within $bound ns ($text)"]
    continue
  }
  lassign $worst($unit) slack from to
  puts [format "UNIT %-10s %9d %7d %7d %7d %9.3f  %s -> %s" $unit $count($unit) $under0($unit) \
          $under04($unit) $under16($unit) $slack $from $to]
}
puts "UNIT total endpoints read [llength $paths]"

# Clock arrival at a register's clock pin at the slow corner, early and late
proc clock_arrival {pin_name} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 4 [get_pins $pin_name]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "no rising clock arrival at $pin_name"
}

proc clock_pin {pin_name} {
  set inst [get_cells -quiet [file dirname $pin_name]]
  if {$inst eq "" || [string match "*/*" [file tail $pin_name]]} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

if {$clocks ne "ideal, placement estimate"} {
  puts [format "SKEW %-10s %17s %17s %8s  %s" unit "launch early:late" "capture early:late" skew "launch -> capture register"]
  foreach {unit patterns text} $units {
    if {$worst($unit) eq ""} {
      continue
    }
    lassign $worst($unit) slack from to
    set launch [clock_pin $from]
    set capture [clock_pin $to]
    if {$launch eq "" || $capture eq ""} {
      puts [format "SKEW %-10s %s" $unit "port or latch at an end of the worst path, no skew"]
      continue
    }
    lassign [clock_arrival $launch] launch_early launch_late
    lassign [clock_arrival $capture] capture_early capture_late
    puts [format "SKEW %-10s %8.3f:%-8.3f %8.3f:%-8.3f %8.3f  %s -> %s" $unit $launch_early $launch_late \
            $capture_early $capture_late [expr {$capture_late - $launch_late}] $launch $capture]
  }
}
