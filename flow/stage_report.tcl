# =============================================================================
# stage_report.tcl : figures and extraction shared by the late stages
# =============================================================================

# -----------------------------------------------------------------------------
# Typical corner
# -----------------------------------------------------------------------------
# Repair runs at slow and fast. The typical corner serves the views and the
# clock checks only.
set corner_lib(typical) $cells_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_rcx(typical) $rcx_dir/rules.openrcx.sky130A.nom.calibre

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
proc report_figure {name value} {
  puts [format "FIGURE %-24s %s" $name $value]
}

proc ns {value} {
  return [format "%.3f" $value]
}

# Cell count and area without fill, decap, taps and macros
proc cell_areas {} {
  set cells 0
  set area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
        || [string match "*__decap_*" $name] || [string match "*__fill_*" $name]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[is_hold_cell $inst]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [dict create cells $cells area $area hold_area $hold_area]
}

# Hold repair names its buffers hold*, and delay cells serve no other use
proc is_hold_cell {inst} {
  if {[string match "*__*dly*" [[$inst getMaster] getName]]} {
    return 1
  }
  return [string match "hold*" [$inst getName]]
}

proc report_cell_counts {} {
  set areas [cell_areas]
  set area [dict get $areas area]
  report_figure placed_cells [dict get $areas cells]
  report_figure cell_area_um2 [format "%.0f" $area]
  report_figure hold_area_pct [format "%.2f" [expr {$area > 0 ? 100.0 * [dict get $areas hold_area] / $area : 0.0}]]
}

# Tracks over the adjusted capacity, summed over the gcell edges that the
# router's congestion report lists; no report means none. The report's own
# count is summed, since its capacity and usage are rounded.
proc congestion_overflow {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set overflow 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] {
    incr overflow $tracks
  }
  return $overflow
}

proc report_timing_figures {} {
  report_figure setup_wns_slow_ns [ns [worst_slack -max -corner slow]]
  report_figure setup_tns_slow_ns [ns [total_negative_slack -max -corner slow]]
  report_figure setup_wns_fast_ns [ns [worst_slack -max -corner fast]]
  report_figure hold_wns_slow_ns  [ns [worst_slack -min -corner slow]]
  report_figure hold_wns_fast_ns  [ns [worst_slack -min -corner fast]]
  report_figure hold_tns_fast_ns  [ns [total_negative_slack -min -corner fast]]
  report_figure slew_violations   [sta::max_slew_violation_count]
  report_figure cap_violations    [sta::max_capacitance_violation_count]
}

proc report_clock_figures {} {
  foreach corner {slow fast} {
    report_clock_skew -setup -corner $corner -digits 3
    report_clock_latency -corner $corner -digits 3
  }
  return [report_tree_figures clk_core slow]
}

# -----------------------------------------------------------------------------
# clk_core tree
# -----------------------------------------------------------------------------
# Late insertion at ss, over all sinks, above which the clock tree stage
# stops. Routing and extraction have raised the register mean up to 0.13 ns
# above the stage's late insertion, and the register mean must stay within
# 4.0 ns after routing.
set tree_insertion_limit 3.87
set tree_shown_levels    5

# Cells of the tree are clock buffers, inverters and clock gates. Sinks are
# macros and registers. A buffer with its output open is a dummy load, and
# like an antenna diode it is neither.
proc tree_cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[regexp {__s?dlclkp_\d+$} $name]} {
    return gate
  }
  if {[regexp {__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv)_\d+$} $name]} {
    return [expr {[tree_cell_output $inst] eq "" ? "load" : "buffer"}]
  }
  if {[$master isSequential]} {
    return register
  }
  return load
}

proc tree_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Routed length, or else a rectilinear spanning tree over the pins
proc tree_wire_um {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double($dbu)}]
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set joined [lrepeat $count 0]
  set reach  [lrepeat $count 1e18]
  lset reach 0 0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $joined $i] && ($pick < 0 || [lindex $reach $i] < [lindex $reach $pick])} {
        set pick $i
      }
    }
    lset joined $pick 1
    set total [expr {$total + [lindex $reach $pick]}]
    lassign [lindex $points $pick] pick_x pick_y
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - $pick_x) + abs($y - $pick_y)}]
      if {![lindex $joined $i] && $distance < [lindex $reach $i]} {
        lset reach $i $distance
      }
    }
  }
  return [expr {$total / double($dbu)}]
}

# Early and late arrival of the rising clock edge at an instance pin
proc tree_arrival {iterm corner} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "no rising clock arrival at $name at $corner"
}

# Tree cells level by level from the port, the root buffer being level 1,
# and the sinks with the level whose cell drives them
proc tree_levels {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set levels {}
  set sinks {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set cells {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [tree_cell_kind $inst]
        if {$kind eq "buffer" || $kind eq "gate"} {
          lappend cells [list $inst $kind $iterm]
          lappend next [tree_cell_output $inst]
        } else {
          lappend sinks [list $iterm $kind [llength $levels]]
        }
      }
    }
    if {[llength $cells]} {
      lappend levels $cells
    }
    set nets $next
  }
  return [list $levels $sinks]
}

# Figures of the first levels and the insertion at one corner, printed and
# returned as a dictionary
proc report_tree_figures {port corner} {
  global tree_shown_levels
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [tree_levels $port] levels sinks
  if {[llength $levels] <= $tree_shown_levels} {
    error "tree of $port has only [llength $levels] levels"
  }

  puts [format "TREE %-5s %7s %5s %9s %9s %8s %10s" level buffers gates wire_um each_um stage_ns arrival_ns]
  for {set index 0} {$index < $tree_shown_levels} {incr index} {
    set buffers 0
    set gates 0
    set wire 0.0
    set stage 0.0
    set arrival 0.0
    set cells [lindex $levels $index]
    foreach cell $cells {
      lassign $cell inst kind iterm
      if {$kind eq "gate"} {
        incr gates
      } else {
        incr buffers
      }
      set input [lindex [tree_arrival $iterm $corner] 1]
      set arrival [expr {$arrival + $input}]
      set net [tree_cell_output $inst]
      set wire [expr {$wire + [tree_wire_um $net]}]
      set loads 0
      set load_sum 0.0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set load_sum [expr {$load_sum + [lindex [tree_arrival $load $corner] 1]}]
          incr loads
        }
      }
      set stage [expr {$stage + $load_sum / $loads - $input}]
    }
    set count [llength $cells]
    puts [format "TREE %-5d %7d %5d %9.0f %9.0f %8.3f %10.3f" [expr {$index + 1}] $buffers $gates \
            $wire [expr {$wire / $count}] [expr {$stage / $count}] [expr {$arrival / $count}]]
    lappend first_cells $count
    lappend first_wire $wire
    lappend first_stage [expr {$stage / $count}]
  }
  set arrival 0.0
  set cells [lindex $levels $tree_shown_levels]
  foreach cell $cells {
    set arrival [expr {$arrival + [lindex [tree_arrival [lindex $cell 2] $corner] 1]}]
  }
  set next_arrival [expr {$arrival / [llength $cells]}]

  # Insertion over all sinks and over registers; the register mean takes the
  # midpoint of early and late, as the port budgets do
  set early_all 1e9
  set late_all -1e9
  set early_registers 1e9
  set late_registers -1e9
  set midpoints 0.0
  set registers 0
  foreach sink $sinks {
    lassign $sink iterm kind
    if {$kind ni {macro register}} {
      continue
    }
    lassign [tree_arrival $iterm $corner] early late
    set early_all [expr {min($early_all, $early)}]
    set late_all  [expr {max($late_all, $late)}]
    if {$kind eq "register"} {
      set early_registers [expr {min($early_registers, $early)}]
      set late_registers  [expr {max($late_registers, $late)}]
      set midpoints [expr {$midpoints + ($early + $late) / 2.0}]
      incr registers
    }
  }
  if {$registers == 0} {
    error "no register on the tree of $port"
  }
  set root [lindex $levels 0 0 0]
  lassign [$root getLocation] root_x root_y

  set figures [dict create \
    root_x_um           [format "%.1f" [expr {$root_x / double($dbu)}]] \
    root_y_um           [format "%.1f" [expr {$root_y / double($dbu)}]] \
    levels              [llength $levels] \
    sinks               [llength $sinks] \
    first_cells         [tcl::mathop::+ {*}$first_cells] \
    first_wire_mm       [format "%.2f" [expr {[tcl::mathop::+ {*}$first_wire] / 1000.0}]] \
    first_stage_ns      [format "%.3f" [expr {[tcl::mathop::+ {*}$first_stage] / $tree_shown_levels}]] \
    next_level_ns       [format "%.3f" $next_arrival] \
    insertion_min_ns    [format "%.3f" $early_all] \
    insertion_max_ns    [format "%.3f" $late_all] \
    register_min_ns     [format "%.3f" $early_registers] \
    register_max_ns     [format "%.3f" $late_registers] \
    register_mean_ns    [format "%.3f" [expr {$midpoints / $registers}]]]
  dict for {name value} $figures {
    report_figure tree_${name}_$corner $value
  }
  return $figures
}

proc report_stage {stage} {
  puts "==== $stage"
  report_timing_figures
  report_cell_counts
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# One extraction per corner with its own rules, each read back for its corner
# alone, so that the slow and fast timing see max and min wires. Corners in
# the second argument are extracted and written but not timed.
proc extract_corners {tag {written_only {}}} {
  global corners corner_rcx build_dir
  foreach corner [concat $corners $written_only] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $corner_rcx($corner)
    write_spef $build_dir/$tag.$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$tag.$corner.spef
  }
}

# -----------------------------------------------------------------------------
# Worst path to an endpoint
# -----------------------------------------------------------------------------
proc pin_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The full clock report gives the arrival at each register's clock pin. The
# capture arrival counts from the capture edge.
proc path_figures {end_name {start_name ""}} {
  set pins [get_pins -quiet [pin_pattern $end_name]]
  if {[llength $pins] != 1} {
    set pins [get_ports -quiet [pin_pattern $end_name]]
  }
  if {[llength $pins] != 1} {
    error "endpoint $end_name not found"
  }
  sta::redirect_string_begin
  set from {}
  if {$start_name ne ""} {
    set from [list -from [get_cells [pin_pattern $start_name]]]
  }
  report_checks -path_delay max -corner slow {*}$from -to $pins -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]

  set start ""
  set edges {}
  set clock_pins {}
  set crpr 0.0
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      set start $name
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      lappend edges $time
    } elseif {[regexp {(-?[0-9.]+) [\^v] (\S+)/(CLK|clk0|clk1|GATE_N|CLK_N) \(} $line -> time inst]} {
      lappend clock_pins [list $inst $time]
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
      set crpr $delay
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack } $line -> value]} {
      set slack $value
    }
  }
  if {$slack eq "" || [llength $edges] != 2} {
    error "no path report for $end_name"
  }
  set launch ""
  set capture ""
  if {[llength $clock_pins] == 2} {
    set launch [lindex $clock_pins 0 1]
    set capture [expr {[lindex $clock_pins 1 1] - [lindex $edges 1]}]
  }
  return [list $slack $start $launch $capture $crpr]
}
