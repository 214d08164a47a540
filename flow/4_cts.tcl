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
# Shared branches
# -----------------------------------------------------------------------------
# A path whose two registers share only the root loses the 5% derates on
# both branches, 0.45 ns at sign-off on the faster grade's worst paths of
# release 3.0. The launch register of such a path moves onto the lowest net
# of its capture register's branch that carries the launch register's own
# clock (free-running or from the same gate), when a pin of the net lies
# within the reach. Farther away, a leaf buffer of its own is placed
# at the register and hung on the net one level up, so that the two paths
# below that net have the same depth. The other bits of the register's bus
# move with it, so that paths between them keep their skew. A move that does
# not raise the worst slack through the bus by the gain is undone.
set share_bound 0.20
set share_reach 250.0
set share_gain  0.05
set share_buffer sky130_fd_sc_hd__clkbuf_4

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock nets from a sink's net up to the port's, each with the gate that
# enables it ("" for the free-running clock)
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

# Distance in um from an instance to the nearest pin of a net
proc net_distance {inst net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  return [expr {$nearest / double($dbu)}]
}

proc register_worst_slack {insts} {
  set worst 1e9
  foreach inst $insts {
    set cell [get_cells [pin_pattern [$inst getName]]]
    foreach side {-from -to} {
      foreach path [find_timing_paths -path_delay max $side $cell -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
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
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $share_buffer]
  set ends {}
  foreach path [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count $share_paths \
                  -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  set buses [dict create]
  foreach inst [$block getInsts] {
    if {[tree_cell_kind $inst] eq "register" && [$inst findITerm CLK] ne "NULL"} {
      dict lappend buses [bus_name [$inst getName]] $inst
    }
  }
  set moved {}
  set tried {}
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
    # The register keeps its own gate, or stays free-running
    set launch_iterm [$launch_inst findITerm CLK]
    set old_net [$launch_iterm getNet]
    set launch_path [clock_path_nets $old_net]
    set capture_path [clock_path_nets [[$capture_inst findITerm CLK] getNet]]
    if {[llength $launch_path] == 0 || [llength $capture_path] == 0} {
      continue
    }
    set domain [lindex $launch_path 0 1]
    set same {}
    foreach item $capture_path {
      if {[lindex $item 1] eq $domain} {
        lappend same [lindex $item 0]
      }
    }
    set leaf_net [lindex $same 0]
    if {$leaf_net eq "" || $leaf_net eq $old_net || [lsearch -exact [lmap item $launch_path {lindex $item 0}] $leaf_net] >= 0} {
      continue
    }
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
    foreach inst $members {
      lappend tried [string map {"\\" ""} [$inst getName]]
    }

    # Onto the capture's leaf net, or a new leaf buffer one level up
    set buffer ""
    if {[net_distance $launch_inst $leaf_net] <= $share_reach} {
      set new_net $leaf_net
    } else {
      set parent_net [lindex $same 1]
      if {$parent_net eq "" || [driver_inst $parent_net] eq ""} {
        continue
      }
      set index [llength $tried]
      set buffer [odb::dbInst_create $block $buffer_master share_buffer_$index]
      set new_net [odb::dbNet_create $block share_clock_$index]
      $new_net setSigType CLOCK
      set x 0
      set y 0
      foreach inst $members {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $parent_net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $new_net
        }
      }
    }

    set before [register_worst_slack $members]
    set old_nets {}
    foreach inst $members {
      set iterm [$inst findITerm CLK]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $new_net
    }
    estimate_parasitics -placement
    set after [register_worst_slack $members]
    set target [expr {$buffer eq "" ? [$leaf_net getName] : "[$buffer getName] below [$parent_net getName]"}]
    set label "[bus_name $start] ([llength $members] registers)"
    if {$after < $before + $share_gain} {
      foreach inst $members net $old_nets {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      if {$buffer ne ""} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
      }
      estimate_parasitics -placement
      puts [format "SHARE %s stays: worst slack through it %.3f ns, %.3f ns on %s" $label $before $after $target]
      continue
    }
    foreach inst $members {
      lappend moved [string map {"\\" ""} [$inst getName]]
    }
    puts [format "SHARE %s moved from %s to %s (tree %.3f ns on %s): worst slack through it %.3f to %.3f ns" \
            $label [$old_net getName] $target $tree $end_name $before $after]
  }
  report_figure shared_branch_moves [llength $moved]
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
