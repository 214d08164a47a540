# =============================================================================
# check_clocks.tcl : clock skew, insertion delay and SRAM read capture
# =============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_check.tcl]

set corners {slow typical fast}

# The SRAM's Liberty times dout0 from the falling edge only, so the hold of
# dout0 after clk0 rises is the specification's SPICE figure for each corner.
set spec_file [file join [file dirname [file dirname [file normalize [info script]]]] doc plan.rst]

# -----------------------------------------------------------------------------
# SRAM output hold from the specification
# -----------------------------------------------------------------------------
proc read_sram_output_hold {path corners} {
  if {![file readable $path]} {
    error "missing specification $path"
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set section ""
  foreach line $lines {
    if {[regexp {^[0-9]+\.[0-9]+ SRAM read hold\s*$} $line]} {
      set section hold
    } elseif {$section eq "hold" && [regexp {^[0-9]+(\.[0-9]+)? \S} $line]} {
      break
    } elseif {$section eq "hold" && [regexp {^(slow|typical|fast)\s.*\s(-?[0-9.]+) ns\s*$} $line -> corner value]} {
      if {[info exists hold($corner)]} {
        error "SRAM read hold of $corner given twice in $path"
      }
      set hold($corner) $value
    }
  }
  foreach corner $corners {
    if {![info exists hold($corner)]} {
      error "no SRAM read hold of $corner in $path"
    }
  }
  return [array get hold]
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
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

# Register clock pin of a cell, empty for a cell without one (a diode)
proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Library hold time at a data pin, as the worst early path to it sees it
proc hold_time {data_pin corner} {
  set ends [find_timing_paths -to $data_pin -path_delay min -corner $corner]
  if {[llength $ends] == 0} {
    error "no hold check at [get_full_name $data_pin] at $corner"
  }
  return [expr {[[lindex $ends 0] margin] * 1e9}]
}

# -----------------------------------------------------------------------------
# Tree figures
# -----------------------------------------------------------------------------
proc clock_figures {clock corner} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -corner $corner -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      report_figure latency_min_${clock}_$corner $early
      report_figure latency_max_${clock}_$corner $late
      report_figure skew_${clock}_$corner [format "%.4f" [expr {$late - $early}]]
      return
    }
  }
  error "no latency of $clock at $corner"
}

# -----------------------------------------------------------------------------
# scan_en buffer tree
# -----------------------------------------------------------------------------
# Buffers and inverters behind the port, and the largest fanout of any net in
# the tree
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL"} {
    return [list 0 0 0]
  }
  set buffers 0
  set max_fanout 0
  set depth 0
  set level [list [$bterm getNet]]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set max_fanout [expr {max($max_fanout, $loads)}]
    }
    set level $next
    incr depth
  }
  return [list $buffers $max_fanout [expr {$depth - 1}]]
}

run_check clocks {
  open_check_input
  set ::clock_tree_built 1
  read_constraints
  if {[is_routed]} {
    extract_corners check_clocks
  } elseif {[is_placed]} {
    estimate_parasitics -placement
  }

  foreach clock [get_clocks *] {
    foreach corner $corners {
      clock_figures [get_name $clock] $corner
    }
  }

  lassign [scan_enable_tree] buffers max_fanout depth
  report_figure scan_en_tree_buffers $buffers
  report_figure scan_en_max_fanout $max_fanout
  report_figure scan_en_tree_depth $depth

  # Read capture of every SRAM
  array set sram_output_hold [read_sram_output_hold $spec_file $corners]
  foreach corner $corners {
    report_figure sram_output_hold_${corner}_ns $sram_output_hold($corner)
  }
  set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
  if {[llength $macros] == 0} {
    error "no $sram_master instance"
  }
  set failures 0
  set worst_margin 1e9
  foreach macro $macros {
    set macro_name [get_full_name $macro]
    set data_pins {}
    foreach pin [get_fanout -from [get_pins $macro_name/dout0*] -endpoints_only -flat] {
      set flop_clock [clock_pin_of [get_cells -of_objects $pin]]
      if {$flop_clock ne ""} {
        lappend data_pins [list $pin $flop_clock]
      }
    }
    if {[llength $data_pins] == 0} {
      error "no capture register behind $macro_name"
    }
    set clock_pin [get_pins $macro_name/clk0]
    foreach corner $corners {
      set sram_early [lindex [rise_arrival $clock_pin $corner] 0]
      set worst -1e9
      set worst_pin ""
      foreach pair $data_pins {
        lassign $pair data_pin flop_clock
        set flop_late [lindex [rise_arrival $flop_clock $corner] 1]
        set value [expr {$flop_late - $sram_early + [hold_time $data_pin $corner]}]
        if {$value > $worst} {
          set worst $value
          set worst_pin [get_full_name $data_pin]
        }
      }
      set margin [expr {$sram_output_hold($corner) - $worst}]
      set worst_margin [expr {min($worst_margin, $margin)}]
      set verdict [expr {$margin > 0 ? "met" : "MISSED"}]
      if {$margin <= 0} {
        incr failures
      }
      puts [format "CAPTURE %-28s %-7s clk0 %7.3f  capture+hold %7.3f  margin %7.3f  %s at %s" \
              $macro_name $corner $sram_early [expr {$worst + $sram_early}] $margin $verdict $worst_pin]
    }
  }
  report_figure sram_capture_margin_ns [format "%.3f" $worst_margin]
  report_figure sram_capture_misses $failures
  expr {$failures == 0 ? "pass" : "fail"}
}
