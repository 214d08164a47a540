# =============================================================================
# sram_clocks.tcl : gated SRAM clocks of the final layout, at ss and ff
# =============================================================================
# A report, not a check: for every SRAM it prints the clock insertion at
# clk0 against the clock pins of its read-capture registers, the setup slack
# of the port-0 gate's enable, the port-1 gate's enable net, and the hold
# slack and hold cells at the macro's inputs. The read-capture margin itself
# is the layout check check_clocks.tcl. The report stops with an error, and
# make with it, when a pin, a path or a parasitics file is missing.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_check.tcl]

set report_corners {slow fast}
# wmask0 is tied high, so it has no path
set sram_inputs {csb0 web0 addr0* din0*}

# Early and late arrival of the rising clock edge at a pin, derates included
proc rise_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "no rising clock arrival at [get_full_name $pin] at $corner"
}

# Worst slack of the paths to a pin, in the constraints' unit (ns)
proc pin_slack {pin kind corner} {
  set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
  if {[llength $paths] == 0} {
    error "no $kind path to [get_full_name $pin] at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# Register clock pin of a cell
proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Hold cells in series ahead of an input pin, and their area
proc hold_chain {iterm} {
  set count 0
  set area 0.0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![is_hold_cell $driver]} {
      break
    }
    set master [$driver getMaster]
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return [list $count $area]
}

proc sram_clock_report {} {
  global build_dir corners sram_master report_corners sram_inputs
  open_check_input
  set ::clock_tree_built 1
  read_constraints
  foreach corner $corners {
    set spef $build_dir/6_final.$corner.spef
    if {![file readable $spef]} {
      error "missing parasitics $spef"
    }
    read_spef -corner $corner $spef
  }

  set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
  if {[llength $macros] == 0} {
    error "no $sram_master instance"
  }
  set block [ord::get_db_block]
  set worst_gate 1e9
  set worst_input_hold 1e9
  set input_hold_cells 0
  set input_hold_area 0.0
  foreach macro $macros {
    set name [get_full_name $macro]
    set prefix [string range $name 0 end-[string length u_macro]]
    set sram [string trimright $prefix .]

    # Capture registers behind dout0
    set capture_clocks {}
    foreach pin [get_fanout -from [get_pins $name/dout0*] -endpoints_only -flat] {
      set clock_pin [clock_pin_of [get_cells -of_objects $pin]]
      if {$clock_pin ne ""} {
        lappend capture_clocks $clock_pin
      }
    }
    if {[llength $capture_clocks] == 0} {
      error "no capture register behind $name"
    }
    set gate0 [get_pins ${prefix}u_cg_port0.u_gate/GATE]
    set gate1 [get_pins ${prefix}u_cg_port1.u_gate/GATE]
    if {[llength $gate0] != 1 || [llength $gate1] != 1} {
      error "no port clock gates beside $name"
    }

    foreach corner $report_corners {
      set clk0 [lindex [rise_arrival [get_pins $name/clk0] $corner] 1]
      set clk1 [lindex [rise_arrival [get_pins $name/clk1] $corner] 1]
      set low 1e9
      set high -1e9
      foreach clock_pin $capture_clocks {
        set late [lindex [rise_arrival $clock_pin $corner] 1]
        set low [expr {min($low, $late)}]
        set high [expr {max($high, $late)}]
      }
      set gate_slack [pin_slack $gate0 max $corner]
      set worst_gate [expr {min($worst_gate, $gate_slack)}]

      set input_hold 1e9
      foreach pattern $sram_inputs {
        foreach pin [get_pins $name/$pattern] {
          set input_hold [expr {min($input_hold, [pin_slack $pin min $corner])}]
        }
      }
      set worst_input_hold [expr {min($worst_input_hold, $input_hold)}]
      puts [format "SRAMCLK %-22s %-5s clk0 %6.3f clk1 %6.3f capture %6.3f..%6.3f (clk0 %+6.3f to their mean) gate setup %6.3f input hold %6.3f" \
              $sram $corner $clk0 $clk1 $low $high [expr {$clk0 - ($low + $high) / 2.0}] $gate_slack $input_hold]
    }

    # Port 1's gate enable is a constant low
    set gate1_inst [$block findInst ${prefix}u_cg_port1.u_gate]
    if {$gate1_inst eq "NULL"} {
      error "no instance ${prefix}u_cg_port1.u_gate"
    }
    set enable_net [[$gate1_inst findITerm GATE] getNet]
    if {$enable_net eq "NULL"} {
      error "[get_full_name $gate1] is unconnected"
    }
    set tie ""
    foreach iterm [$enable_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      }
    }
    puts [format "SRAMCLK %-22s port-1 gate enable driven by %s" $sram $tie]

    # Hold cells ahead of the macro inputs
    set chain_cells 0
    foreach iterm [[$block findInst $name] getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ![regexp {^(csb0|web0|addr0|din0)} $pin_name]} {
        continue
      }
      lassign [hold_chain $iterm] count area
      incr chain_cells $count
      set input_hold_area [expr {$input_hold_area + $area}]
    }
    incr input_hold_cells $chain_cells
    puts [format "SRAMCLK %-22s hold cells ahead of port-0 inputs %d" $sram $chain_cells]
  }

  set areas [cell_areas]
  report_figure sram_gate_setup_slack_ns [format "%.3f" $worst_gate]
  report_figure sram_input_hold_slack_ns [format "%.3f" $worst_input_hold]
  report_figure sram_input_hold_cells $input_hold_cells
  report_figure sram_input_hold_area_um2 [format "%.1f" $input_hold_area]
  report_figure hold_area_pct [format "%.2f" [expr {100.0 * [dict get $areas hold_area] / [dict get $areas area]}]]
  report_figure sram_input_hold_area_pct [format "%.3f" [expr {100.0 * $input_hold_area / [dict get $areas area]}]]
}

# Any error ends the report with a failure
if {[catch sram_clock_report result]} {
  puts "REPORT sram_clocks cannot run: $result"
  exit 1
}
puts "REPORT sram_clocks done"
exit 0
