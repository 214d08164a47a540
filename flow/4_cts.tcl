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
set built_figures [report_clock_figures]
report_stage "4_cts tree"

# -----------------------------------------------------------------------------
# Shared branches
# -----------------------------------------------------------------------------
# A path whose two registers share only the root loses the 5% derates on
# both branches, 0.45 ns at sign-off on the faster grade's worst paths of
# release 3.0, and more where the launch register is clocked late. The launch
# register of such a path, with the other bits of its bus, keeps its own
# clock (free-running or from the same gate) and tries other nets of that
# clock within the reach of the bus: first the lowest net of the capture
# register's branch, then the nets whose late arrival lies at most the bound
# after the capture's early arrival, latest first. The first net that raises
# the worst slack through the bus by the gain, and lowers the tree's share of
# the path by as much or to the bound, is kept. The bound is sign-off's
# 0.20 ns less the 0.17 ns that this stage's estimate fell short of sign-off
# on release 3.0's worst path (0.28 against 0.45 ns).
set share_bound 0.03
set share_reach 250.0
set share_gain  0.05
set share_tries 5

# A move may not put a register net's loads after the tree's late insertion
# as built, nor slow a higher net's loads by more than the slowdown. All moves
# together keep the late insertion 0.07 ns inside the stage's stop.
set share_insertion [dict get $built_figures insertion_max_ns]
set share_slowdown  0.02

# A move keeps the slew at the net's loads within 0.15 ns at ss by the
# estimate. The tree's own sink target of 0.20 ns left 19 moved clock pins
# over sign-off's 150 ps at the typical corner (up to 173 ps) in a closure
# trial.
set share_sink_slew 0.15
set share_stop      [expr {$tree_insertion_limit - 0.07}]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock nets from a sink's net up to the port's, each with the clock it
# carries: the port's name, and the gate that enables it if any. Nets that
# reach no clock port give none.
proc clock_path_nets {net} {
  set nets {}
  while {1} {
    lappend nets $net
    set driver [driver_inst $net]
    if {$driver eq ""} {
      break
    }
    set kind [tree_cell_kind $driver]
    if {$kind ni {buffer gate}} {
      return {}
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$kind eq "gate"} {
      set input [[$driver findITerm CLK] getNet]
    }
    if {$input eq "" || $input eq "NULL"} {
      return {}
    }
    set net $input
  }
  set gate ""
  foreach bterm [[lindex $nets end] getBTerms] {
    if {[$bterm getName] in $::clock_ports} {
      set gate [$bterm getName]
    }
  }
  if {$gate eq ""} {
    return {}
  }
  set result {}
  foreach net [lreverse $nets] {
    set driver [driver_inst $net]
    if {$driver ne "" && [tree_cell_kind $driver] eq "gate"} {
      set gate [$driver getName]
    }
    lappend result [list $net $gate]
  }
  return [lreverse $result]
}

# Distance in um from a point to the nearest pin of a net
proc net_distance {x y net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  return [expr {$nearest / double($dbu)}]
}

# Latest arrival at ss at the loads of a net but the instances left out, and
# whether all of them are registers or macros
proc net_load_arrival {net {left_out {}}} {
  set latest 0.0
  set sinks_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $left_out} {
      continue
    }
    set latest [expr {max($latest, [lindex [tree_arrival $iterm slow] 1])}]
    if {[tree_cell_kind [$iterm getInst]] ni {register macro}} {
      set sinks_only 0
    }
  }
  return [list $latest $sinks_only]
}

# Worst slew at ss at the loads of a net
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [pin_pattern "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Moves registers' clock pins to the nets given, one net for each
proc connect_clocks {insts nets} {
  foreach inst $insts net $nets {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
}

# Worst setup slack of the paths from and to some registers, and that path
proc register_worst_slack {insts} {
  set worst 1e9
  set worst_path ""
  foreach inst $insts {
    set cell [get_cells [pin_pattern [$inst getName]]]
    foreach side {-from -to} {
      foreach path [find_timing_paths -path_delay max $side $cell -group_path_count 1 -endpoint_path_count 1] {
        if {[get_property $path slack] < $worst} {
          set worst [get_property $path slack]
          set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
      }
    }
  }
  return [list $worst $worst_path]
}

# Registers by bus name, the bit index and the mapping suffix taken off
proc bus_name {name} {
  set name [string map {"\\" ""} $name]
  if {[regexp {^(.*)\[\d+\](\$[^/]*)?$} $name -> base]} {
    return $base
  }
  return $name
}

if {$share_paths > 0} {
  set ::clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ::clock_ports [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach path [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count $share_paths \
                  -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }

  # Registers by bus, and the tree's nets by the gate that enables them
  set buses [dict create]
  set tree_nets {}
  foreach inst [$block getInsts] {
    set kind [tree_cell_kind $inst]
    if {$kind eq "register" && [$inst findITerm CLK] ne "NULL"} {
      dict lappend buses [bus_name [$inst getName]] $inst
    } elseif {$kind eq "buffer"} {
      set path [clock_path_nets [tree_cell_output $inst]]
      if {[llength $path]} {
        lappend tree_nets [list [tree_cell_output $inst] [lindex $path 0 1] $inst]
      }
    }
  }

  set moved {}
  set tried {}
  set move_log {}
  foreach item [lrange [lsort -real -index 0 $ends] 0 [expr {$share_paths - 1}]] {
    set end_name [lindex $item 1]
    lassign [path_figures $end_name] slack start launch capture crpr
    if {$launch eq "" || $start in $moved || $start in $tried} {
      continue
    }
    set tree [expr {$launch - $capture - $crpr}]
    set launch_cells [get_cells -quiet [pin_pattern $start]]
    set capture_cells [get_cells -quiet [pin_pattern [file dirname $end_name]]]
    if {$tree <= $share_bound || [llength $launch_cells] != 1 || [llength $capture_cells] != 1} {
      continue
    }
    set launch_inst [sta::sta_to_db_inst $launch_cells]
    set capture_inst [sta::sta_to_db_inst $capture_cells]
    if {[tree_cell_kind $launch_inst] ne "register" || [tree_cell_kind $capture_inst] ne "register"} {
      continue
    }
    set launch_path [clock_path_nets [[$launch_inst findITerm CLK] getNet]]
    set capture_path [clock_path_nets [[$capture_inst findITerm CLK] getNet]]
    if {[llength $launch_path] == 0 || [llength $capture_path] == 0} {
      continue
    }
    set domain [lindex $launch_path 0 1]

    # The bus, at most 16 bits on the launch register's clock
    set members {}
    foreach inst [dict get $buses [bus_name [$launch_inst getName]]] {
      set path [clock_path_nets [[$inst findITerm CLK] getNet]]
      if {[llength $path] && [lindex $path 0 1] eq $domain} {
        lappend members $inst
      }
    }
    if {[llength $members] > 16} {
      set members [list $launch_inst]
    }
    set x 0
    set y 0
    set old_nets {}
    foreach inst $members {
      lappend tried [string map {"\\" ""} [$inst getName]]
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      lappend old_nets [[$inst findITerm CLK] getNet]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    # Nets to try
    set candidates {}
    foreach item $capture_path {
      lassign $item net gate
      if {$gate eq $domain} {
        if {[net_distance $x $y $net] <= $share_reach} {
          lappend candidates $net
        }
        break
      }
    }
    set latest [expr {$capture + $share_bound}]
    set timed {}
    foreach item $tree_nets {
      lassign $item net gate driver
      if {$gate ne $domain || $net in $old_nets || $net in $candidates} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      if {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) > $share_reach} {
        continue
      }
      set output ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set late [lindex [tree_arrival $output slow] 1]
      if {$late <= $latest} {
        lappend timed [list $late $net]
      }
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $timed] 0 [expr {$share_tries - 1}]] {
      lappend candidates [lindex $item 1]
    }

    set label "[bus_name $start] ([llength $members] registers)"
    lassign [register_worst_slack $members] before before_path
    set kept ""
    foreach net $candidates {
      lassign [net_load_arrival $net] load_before sinks_only
      set slew_before [net_load_slew $net]
      connect_clocks $members [lrepeat [llength $members] $net]
      set slew_after [net_load_slew $net]
      lassign [net_load_arrival $net $members] load_after
      lassign [net_load_arrival $net] load_all sinks_only
      lassign [register_worst_slack $members] after after_path
      lassign [path_figures $end_name $start] new_slack new_start new_launch new_capture new_crpr
      set new_tree [expr {$new_launch - $new_capture - $new_crpr}]
      set slower [expr {$sinks_only ? $load_all > $share_insertion : $load_after - $load_before > $share_slowdown}]
      if {$slew_after > max($share_sink_slew, $slew_before)} {
        set slower 1
      }
      if {!$slower && $after >= $before + $share_gain && ($new_tree <= $share_bound || $new_tree <= $tree - $share_gain)} {
        set kept $net
        break
      }
      puts [format "SHARE %s not on %s: worst slack through it %.3f ns (%s), %.3f ns there (%s), tree %.3f ns, loads %.3f to %.3f ns, slew %.3f to %.3f ns" \
              $label [$net getName] $before $before_path $after $after_path $new_tree $load_before $load_after \
              $slew_before $slew_after]
      connect_clocks $members $old_nets
    }
    if {$kept eq ""} {
      puts "SHARE $label stays after [llength $candidates] nets"
      continue
    }
    foreach inst $members {
      lappend moved [string map {"\\" ""} [$inst getName]]
    }
    lappend move_log [list $label $members $old_nets $kept]
    puts [format "SHARE %s moved to %s: tree %.3f to %.3f ns on %s, worst slack through it %.3f to %.3f ns" \
            $label [$kept getName] $tree $new_tree $end_name $before $after]
  }
  # The moves must keep the tree's late insertion clear of the stop. While it
  # is not, the move onto the net with the latest loads is undone.
  while {[llength $move_log]} {
    set insertion [dict get [report_tree_figures clk_core slow] insertion_max_ns]
    if {$insertion <= $share_stop} {
      break
    }
    set latest -1.0
    set index 0
    foreach move $move_log {
      set arrival [lindex [net_load_arrival [lindex $move 3]] 0]
      if {$arrival > $latest} {
        set latest $arrival
        set undo $index
      }
      incr index
    }
    lassign [lindex $move_log $undo] label members old_nets net
    connect_clocks $members $old_nets
    set move_log [lreplace $move_log $undo $undo]
    puts [format "SHARE %s undone: late insertion %.3f ns, %.3f ns at %s" $label $insertion $latest [$net getName]]
  }
  report_figure shared_branch_moves [llength $move_log]
  log_step "shared branches"
}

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
