# =============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------
proc is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

proc drop_if_unused {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [signal_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    set clock_pin ""
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin getIoType] ne "INPUT" || [$pin getNet] eq "NULL" || [is_supply $pin]} {
        continue
      }
      lappend inputs $pin
      if {[[$pin getMTerm] getName] eq "CLK"} {
        set clock_pin $pin
      }
    }
    if {$clock_pin eq "" && [llength $inputs] == 1} {
      set clock_pin [lindex $inputs 0]
    }
    if {$clock_pin eq ""} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    global block
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Scan flops, domains and synchronizers
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?dfxtp_\d+$} [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    lappend flops $inst
  }
}

set domain_of [dict create]
foreach inst $flops {
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  dict set domain_of $inst $root
}

# A synchronizer's first stage (the wrapper's register stage1) drives exactly
# one second stage. The two are stitched as one element so that a chain never
# ends between them.
set second_of [dict create]
set is_second [dict create]
foreach inst $flops {
  if {![regexp {(^|[./])stage1([^A-Za-z0-9_]|$)} [$inst getName]]} {
    continue
  }
  set followers {}
  foreach iterm [[pin_net $inst Q] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of $load]} {
      lappend followers $load
    }
  }
  if {[llength $followers] != 1} {
    error "scan_stitch: synchronizer stage [$inst getName] drives [llength $followers] flops"
  }
  dict set second_of $inst [lindex $followers 0]
  dict set is_second [lindex $followers 0] 1
}

set elements [dict create]
foreach inst $flops {
  if {[dict exists $is_second $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  dict lappend elements [dict get $domain_of $inst] [list $members {*}[center $inst]]
}

# -----------------------------------------------------------------------------
# Nearest-neighbour order
# -----------------------------------------------------------------------------
# Bins of 40 um keep the search local; rings widen until no closer bin is left.
proc nearest_order {items start_x start_y} {
  global dbu
  set bin [expr {40 * $dbu}]
  array set bins {}
  set max_x 0
  set max_y 0
  set index 0
  foreach item $items {
    lassign $item members x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    lappend bins($key) $index
    set max_x [expr {max($max_x, $x / $bin)}]
    set max_y [expr {max($max_y, $y / $bin)}]
    incr index
  }
  set ring_limit [expr {max($max_x, $max_y) + 2}]

  set order {}
  set x $start_x
  set y $start_y
  set left [llength $items]
  while {$left > 0} {
    set bin_x [expr {$x / $bin}]
    set bin_y [expr {$y / $bin}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring <= $ring_limit} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {abs($dx) != $ring && abs($dy) != $ring} {
            continue
          }
          set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
          if {![info exists bins($key)]} {
            continue
          }
          foreach candidate $bins($key) {
            lassign [lindex $items $candidate] members cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $candidate
              set best_distance $distance
              set best_key $key
            }
          }
        }
      }
      if {$best ne "" && $best_distance <= $ring * $bin} {
        break
      }
    }
    set position [lsearch -exact $bins($best_key) $best]
    set bins($best_key) [lreplace $bins($best_key) $position $position]
    if {[llength $bins($best_key)] == 0} {
      unset bins($best_key)
    }
    lappend order $best
    lassign [lindex $items $best] members x y
    incr left -1
  }
  return $order
}

# Domains follow one another in a single walk, so only the chain that holds
# the boundary changes clock domain, and only once. The clk_in domain comes
# first, so that chain ends on a clk_core flop and every scan_out is driven
# from the clock that the functional constraints give the port.
set scan_in_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set x [$scan_in_box xMin]
set y [$scan_in_box yMin]
set walk {}
foreach domain [lsort -decreasing [dict keys $elements]] {
  set items [dict get $elements $domain]
  foreach index [nearest_order $items $x $y] {
    lassign [lindex $items $index] members x y
    lappend walk $members
  }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set total [llength $flops]
set chains {}
set chain {}
set chain_size 0
set remaining $total
foreach members $walk {
  lappend chain {*}$members
  incr chain_size [llength $members]
  set chains_left [expr {$scan_chains - [llength $chains]}]
  if {$chains_left > 1 && $chain_size >= round(double($remaining) / $chains_left)} {
    lappend chains $chain
    incr remaining -$chain_size
    set chain {}
    set chain_size 0
  }
}
lappend chains $chain
if {[llength $chains] != $scan_chains} {
  error "scan_stitch: built [llength $chains] chains, expected $scan_chains"
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set report [open $build_dir/scan_chains.txt w]
for {set number 0} {$number < $scan_chains} {incr number} {
  set chain [lindex $chains $number]

  set in_term [$block findBTerm "scan_in\[$number\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $in_term connect $net
  }
  foreach inst $chain {
    connect_pin $inst SCD $net
    set net [pin_net $inst Q]
  }

  # The port keeps its own driver. A buffer that held it low now takes the
  # last flop; a tie cell gives way to a new buffer.
  set out_term [$block findBTerm "scan_out\[$number\]"]
  set out_net [$out_term getNet]
  set driver [signal_driver $out_net]
  set inputs {}
  if {$driver ne ""} {
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin getIoType] eq "INPUT" && ![is_supply $pin]} {
        lappend inputs $pin
      }
    }
  }
  if {[llength $inputs] == 1} {
    set old_net [[lindex $inputs 0] getNet]
    [lindex $inputs 0] disconnect
    [lindex $inputs 0] connect $net
    set loads [llength [$old_net getITerms]]
    if {$loads == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbNet_destroy $old_net
      drop_if_unused $tie
    }
  } else {
    if {$driver ne ""} {
      $driver disconnect
      drop_if_unused [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
  }

  set domains {}
  set changes 0
  foreach inst $chain {
    set domain [dict get $domain_of $inst]
    if {[llength $domains] > 0 && [lindex $domains end] ne $domain} {
      incr changes
    }
    if {[lindex $domains end] ne $domain} {
      lappend domains $domain
    }
  }
  if {$changes > 1} {
    error "scan_stitch: chain $number changes clock domain $changes times"
  }
  puts [format "SCAN chain %d: %5d flops, domains %s" $number [llength $chain] [join $domains " -> "]]
  foreach inst $chain {
    puts $report "$number [$inst getName] [dict get $domain_of $inst]"
  }
}
close $report
puts "SCAN $total flops in $scan_chains chains, [dict size $second_of] synchronizers kept in order"
