# =============================================================================
# check_routing.tcl : signal layers and utilization after route
# =============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_check.tcl]

# -----------------------------------------------------------------------------
# Layer checks
# -----------------------------------------------------------------------------
proc routing_level {layer} {
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

# Highest routing level that a net's wire reaches, vias by their top layer
proc wire_top_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set level [routing_level [[$decoder getTechVia] getTopLayer]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set level [routing_level [[$decoder getVia] getTopLayer]]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT \
                             $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      set level [routing_level [$decoder getLayer]]
    } else {
      continue
    }
    if {$level > $top} {
      set top $level
    }
  }
  return $top
}

proc swire_top_level {net} {
  set top 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [routing_level [$via getTopLayer]]
      } else {
        set level [routing_level [$box getTechLayer]]
      }
      if {$level > $top} {
        set top $level
      }
    }
  }
  return $top
}

run_check routing {
  open_check_input
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $signal_layer_max] getRoutingLevel]

  # Signal and clock wires
  set routed 0
  set high_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    set level [swire_top_level $net]
    if {$wire ne "NULL"} {
      incr routed
      set level [expr {max($level, [wire_top_level $wire])}]
    }
    if {$level > $top_level} {
      lappend high_nets [$net getName]
    }
  }
  if {$routed == 0} {
    error "no routed signal net"
  }

  # Block pins
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[routing_level [$box getTechLayer]] > $top_level} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  foreach name [lrange $high_nets 0 9] {
    puts "net above $signal_layer_max: $name"
  }
  foreach name [lrange [lsort -unique $high_pins] 0 9] {
    puts "pin above $signal_layer_max: $name"
  }

  # Utilization: cells, taps and macros over the core
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "no core area"
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match "*__decap_*" [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }

  report_figure routed_nets $routed
  report_figure nets_above_top_layer [llength $high_nets]
  report_figure pins_above_top_layer [llength [lsort -unique $high_pins]]
  report_figure utilization_pct [format "%.1f" [expr {100.0 * $used / $core_area}]]
  expr {[llength $high_nets] == 0 && [llength $high_pins] == 0 ? "pass" : "fail"}
}
