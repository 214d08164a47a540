# =============================================================================
# route_usage.tcl : track usage of the signal layers after route
# =============================================================================
source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_check.tcl]

set input [open_check_input]
if {[file extension $input] ne ".odb"} {
  error "route_usage reads a routed database, not $input"
}
if {![is_routed]} {
  error "no routed wire in $input"
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDefUnits])}]

# Each stretch of track goes to the first category that covers it:
#   macro   SRAM pins and obstructions
#   power   rails, straps, their via stacks and fill
#   cells   signal pins and obstructions of the standard cells, block pins
#   access  signal via landings and wires across the layer's direction
#   wires   signal and clock wires along the layer's direction
# Open tracks are those left after macro, power and cells. The router's
# capacity is the open tracks less the layer adjustment of the route stage.
set layers     {met1 met2 met3 met4}
set categories {macro power cells access wires}

# -----------------------------------------------------------------------------
# Layer adjustments of the flow
# -----------------------------------------------------------------------------
set handle [open $flow_dir/5_route.tcl]
set route_text [read $handle]
close $handle
foreach name $layers {
  if {![regexp -line "^\\s*set_global_routing_layer_adjustment\\s+$name\\s+(\[0-9.\]+)" $route_text -> value]} {
    error "no layer adjustment for $name in $flow_dir/5_route.tcl"
  }
  set adjustment($name) $value
}

# -----------------------------------------------------------------------------
# Grids
# -----------------------------------------------------------------------------
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core [$block getCoreArea]

set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  error "no gcell grid in $input"
}

# Uniform steps only, the last one may be cut by the die edge
proc grid_step {lines axis} {
  if {[llength $lines] < 3} {
    error "gcell grid in $axis has [llength $lines] lines"
  }
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  for {set i 1} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] - [lindex $lines [expr {$i - 1}]] != $step} {
      error "gcell grid in $axis is not uniform at [lindex $lines $i]"
    }
  }
  return $step
}

# Two scales: the router's own gcells, and windows of 15 rows (40.8 um)
set window_rows 15
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_size [expr {$window_rows * $row_height}]

# Per scale: origin and step in x and y, and the box that bounds the windows
set scale(gcell) [list [lindex [$gcell_grid getGridX] 0] [lindex [$gcell_grid getGridY] 0] \
                    [grid_step [$gcell_grid getGridX] x] [grid_step [$gcell_grid getGridY] y] $die_box]
set scale(window) [list [$core xMin] [$core yMin] $window_size $window_size \
                     [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set scales {gcell window}

# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------
# shapes(layer) holds x0 y0 x1 y1 category, five items to a shape
foreach name $layers {
  set shapes($name) {}
}

proc add_shape {layer x0 y0 x1 y1 category} {
  global shapes
  if {[info exists shapes($layer)]} {
    lappend shapes($layer) $x0 $y0 $x1 $y1 $category
  }
}

proc box_layer {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return ""
  }
  return [$layer getName]
}

# Master shapes relative to the origin, power pins of standard cells left out
# since the rails cover them
proc master_shapes {master} {
  global master_cache
  set name [$master getName]
  if {[info exists master_cache($name)]} {
    return $master_cache($name)
  }
  set macro [expr {[$master getType] eq "BLOCK"}]
  set category [expr {$macro ? "macro" : "cells"}]
  set result {}
  foreach mterm [$master getMTerms] {
    if {!$macro && [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend result [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $category
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend result [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $category
  }
  set master_cache($name) $result
  return $result
}

# Instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_list [master_shapes $master]
  if {[llength $master_list] == 0} {
    continue
  }
  if {![$inst isPlaced]} {
    error "instance [$inst getName] is not placed"
  }
  set width  [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set left [$bbox xMin]
  set bottom [$bbox yMin]
  set orient [$inst getOrient]
  foreach {layer x0 y0 x1 y1 category} $master_list {
    switch -- $orient {
      R0 {
        add_shape $layer [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}] $category
      }
      MX {
        add_shape $layer [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}] $category
      }
      MY {
        add_shape $layer [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}] $category
      }
      R180 {
        add_shape $layer [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}] $category
      }
      default {
        error "instance [$inst getName] has orientation $orient"
      }
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_shape [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax] cells
    }
  }
}

# Power grid
set power_boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          add_shape [box_layer $via_box] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax] power
        }
      } else {
        add_shape [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax] power
      }
      incr power_boxes
    }
  }
}
if {$power_boxes == 0} {
  error "no power grid in $input"
}

# Signal and clock wiring
proc via_boxes {shape} {
  global via_cache
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  if {$via eq "NULL"} {
    error "via at [$shape xMin] [$shape yMin] has no definition"
  }
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        error "via $name has a box without a layer"
      }
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set via_cache($name) $boxes
  }
  return $via_cache($name)
}

set direction_of {}
foreach name $layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  dict set direction_of $name [$layer getDirection]
}

set routed_nets 0
set routed_shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $iterator begin $wire
  while {[$iterator next $shape]} {
    incr routed_shapes
    if {[$shape isVia]} {
      lassign [$shape getViaXY] via_x via_y
      foreach {layer x0 y0 x1 y1} [via_boxes $shape] {
        add_shape $layer [expr {$via_x + $x0}] [expr {$via_y + $y0}] [expr {$via_x + $x1}] [expr {$via_y + $y1}] access
      }
      continue
    }
    set layer [box_layer $shape]
    if {$layer eq ""} {
      error "wire of net [$net getName] at [$shape xMin] [$shape yMin] has no layer"
    }
    if {![dict exists $direction_of $layer]} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
    if {[dict get $direction_of $layer] eq "HORIZONTAL" ? $along_x : !$along_x} {
      add_shape $layer $x0 $y0 $x1 $y1 wires
    } else {
      add_shape $layer $x0 $y0 $x1 $y1 access
    }
  }
}
if {$routed_nets == 0 || $routed_shapes == 0} {
  error "no routed signal wire in $input"
}
puts [format "USAGE input %s  %d routed nets, %d wire and via shapes" $input $routed_nets $routed_shapes]
puts [format "USAGE scales gcell %.2f x %.2f um (router grid), window %.2f um square (%d rows) from the core corner" \
        [expr {[lindex $scale(gcell) 2] / $dbu}] [expr {[lindex $scale(gcell) 3] / $dbu}] \
        [expr {$window_size / $dbu}] $window_rows]

# -----------------------------------------------------------------------------
# Track length per window
# -----------------------------------------------------------------------------
# Along one track, each stretch goes to the lowest category that covers it.
# bins(scale,category,along,across) sums its length in database units.
proc add_stretch {track_index from to category} {
  global bins scales
  foreach scale_name $scales {
    set across [dict get $track_index $scale_name]
    if {$across < 0} {
      continue
    }
    set origin [dict get $track_index origin,$scale_name]
    set step   [dict get $track_index step,$scale_name]
    set limit  [dict get $track_index limit,$scale_name]
    set low  [expr {max($from, [lindex $limit 0])}]
    set high [expr {min($to, [lindex $limit 1])}]
    if {$low >= $high} {
      continue
    }
    set first [expr {int(floor(($low - $origin) / double($step)))}]
    set last  [expr {int(floor(($high - $origin) / double($step)))}]
    for {set index $first} {$index <= $last} {incr index} {
      set start [expr {max($low, $origin + $index * $step)}]
      set end   [expr {min($high, $origin + ($index + 1) * $step)}]
      if {$end > $start} {
        set key $scale_name,$category,$index,$across
        if {[info exists bins($key)]} {
          set bins($key) [expr {$bins($key) + $end - $start}]
        } else {
          set bins($key) [expr {$end - $start}]
        }
      }
    }
  }
}

foreach name $layers {
  set layer [$tech findLayer $name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set width   [$layer getWidth]
  set spacing [$layer getSpacing]
  set halo    [expr {$spacing + $width / 2.0}]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    error "no track grid on $name"
  }
  set tracks [lsort -integer -unique [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]]
  set track_count [llength $tracks]
  if {$track_count < 2} {
    error "no tracks on $name"
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set track_origin [lindex $tracks 0]
  for {set i 1} {$i < $track_count} {incr i} {
    if {[lindex $tracks $i] - [lindex $tracks [expr {$i - 1}]] != $pitch} {
      error "tracks of $name are not uniform at [lindex $tracks $i]"
    }
  }

  # Spread each shape over the tracks that it takes. Power and cell shapes
  # take every track whose minimum-width wire would come closer than minimum
  # spacing, also past their ends. Routed shapes take only their own length.
  array unset spans
  set shape_count 0
  foreach {x0 y0 x1 y1 category} $shapes($name) {
    incr shape_count
    if {$horizontal} {
      lassign [list $y0 $y1 $x0 $x1] cross_low cross_high along_low along_high
    } else {
      lassign [list $x0 $x1 $y0 $y1] cross_low cross_high along_low along_high
    }
    if {$category ni {access wires}} {
      set along_low  [expr {$along_low - $halo}]
      set along_high [expr {$along_high + $halo}]
    }
    set first [expr {int(floor(($cross_low - $halo - $track_origin) / double($pitch))) + 1}]
    set last  [expr {int(ceil(($cross_high + $halo - $track_origin) / double($pitch))) - 1}]
    set first [expr {max($first, 0)}]
    set last  [expr {min($last, $track_count - 1)}]
    for {set i $first} {$i <= $last} {incr i} {
      lappend spans($i) [list $along_low $along_high [lsearch -exact $categories $category]]
    }
  }
  if {$shape_count == 0} {
    error "no shape on $name"
  }

  # Window index of each track, across its direction, at each scale
  array unset bins
  foreach scale_name $scales {
    lassign $scale($scale_name) origin_x origin_y step_x step_y limit
    if {$horizontal} {
      set across_origin($scale_name) $origin_y
      set across_step($scale_name)   $step_y
      set across_limit($scale_name)  [list [lindex $limit 1] [lindex $limit 3]]
      set along_origin($scale_name)  $origin_x
      set along_step($scale_name)    $step_x
      set along_limit($scale_name)   [list [lindex $limit 0] [lindex $limit 2]]
    } else {
      set across_origin($scale_name) $origin_x
      set across_step($scale_name)   $step_x
      set across_limit($scale_name)  [list [lindex $limit 0] [lindex $limit 2]]
      set along_origin($scale_name)  $origin_y
      set along_step($scale_name)    $step_y
      set along_limit($scale_name)   [list [lindex $limit 1] [lindex $limit 3]]
    }
    array unset tracks_across_$scale_name
  }

  for {set i 0} {$i < $track_count} {incr i} {
    set coordinate [expr {$track_origin + $i * $pitch}]
    set index_of {}
    foreach scale_name $scales {
      lassign $across_limit($scale_name) low high
      if {$coordinate < $low || $coordinate >= $high} {
        dict set index_of $scale_name -1
      } else {
        set across [expr {int(floor(($coordinate - $across_origin($scale_name)) / double($across_step($scale_name))))}]
        dict set index_of $scale_name $across
        incr tracks_across_${scale_name}($across)
      }
      dict set index_of origin,$scale_name $along_origin($scale_name)
      dict set index_of step,$scale_name $along_step($scale_name)
      dict set index_of limit,$scale_name $along_limit($scale_name)
    }
    if {![info exists spans($i)]} {
      continue
    }

    # Sweep the track, counting the spans of each category that are open
    set events {}
    foreach span $spans($i) {
      lassign $span low high category
      lappend events [list $low $category 1] [list $high $category -1]
    }
    set open_count {0 0 0 0 0}
    set previous ""
    foreach event [lsort -real -index 0 $events] {
      lassign $event position category step
      if {$previous ne "" && $position > $previous} {
        for {set c 0} {$c < 5} {incr c} {
          if {[lindex $open_count $c] > 0} {
            add_stretch $index_of $previous $position [lindex $categories $c]
            break
          }
        }
      }
      lset open_count $category [expr {[lindex $open_count $category] + $step}]
      set previous $position
    }
  }
  array unset spans

  # Figures per window. Only whole windows with at most a quarter of their
  # tracks under a macro are counted, so that the SRAMs' edges and the strips
  # that the die edge cuts off do not set the densest window.
  set macro_share_max 0.25
  foreach scale_name $scales {
    lassign $along_limit($scale_name) along_low along_high
    set along_count [expr {int(ceil(($along_high - $along_origin($scale_name)) / double($along_step($scale_name))))}]
    set sum_total 0.0
    foreach category $categories {
      set sum($category) 0.0
    }
    set counted 0
    set used_shares {}
    set densest ""
    lassign $across_limit($scale_name) across_low across_high
    foreach across [lsort -integer [array names tracks_across_$scale_name]] {
      if {$across_origin($scale_name) + $across * $across_step($scale_name) < $across_low
          || $across_origin($scale_name) + ($across + 1) * $across_step($scale_name) > $across_high} {
        continue
      }
      set across_tracks [set tracks_across_${scale_name}($across)]
      for {set along 0} {$along < $along_count} {incr along} {
        set start [expr {max($along_low, $along_origin($scale_name) + $along * $along_step($scale_name))}]
        set end   [expr {min($along_high, $along_origin($scale_name) + ($along + 1) * $along_step($scale_name))}]
        if {$end - $start < $along_step($scale_name)} {
          continue
        }
        set total [expr {double($across_tracks) * ($end - $start)}]
        foreach category $categories {
          set key $scale_name,$category,$along,$across
          set length($category) [expr {[info exists bins($key)] ? $bins($key) : 0.0}]
        }
        if {$length(macro) > $macro_share_max * $total} {
          continue
        }
        incr counted
        set sum_total [expr {$sum_total + $total}]
        foreach category $categories {
          set sum($category) [expr {$sum($category) + $length($category)}]
        }
        set open [expr {$total - $length(macro) - $length(power) - $length(cells)}]
        if {$open <= 0.25 * $total} {
          continue
        }
        set used [expr {$length(access) + $length(wires)}]
        set share [expr {$used / $open}]
        lappend used_shares $share
        if {$densest eq "" || $share > [lindex $densest 0]} {
          if {$horizontal} {
            set center_x [expr {($start + $end) / 2.0}]
            set center_y [expr {$across_origin($scale_name) + ($across + 0.5) * $across_step($scale_name)}]
          } else {
            set center_x [expr {$across_origin($scale_name) + ($across + 0.5) * $across_step($scale_name)}]
            set center_y [expr {($start + $end) / 2.0}]
          }
          set densest [list $share [expr {$used / $total}] [expr {$length(access) / $open}] \
                         [expr {$length(wires) / $open}] [expr {($length(power) + $length(macro)) / $total}] \
                         [expr {$length(cells) / $total}] [expr {$open / ($end - $start)}] $center_x $center_y]
        }
      }
    }
    if {$counted == 0 || $densest eq "" || $sum_total <= 0} {
      error "no window outside the macros on $name at scale $scale_name"
    }

    set sum_open [expr {$sum_total - $sum(macro) - $sum(power) - $sum(cells)}]
    set sorted [lsort -real -decreasing $used_shares]
    set top_percent [lindex $sorted [expr {int([llength $sorted] / 100)}]]
    set capacity_share [expr {1.0 - $adjustment($name)}]
    lassign $densest share share_total share_access share_wires share_power share_cells open_tracks center_x center_y
    puts [format "USAGE %s %-6s %d windows, %.1f tracks each, pitch %.2f um, adjustment %.2f" \
            $name $scale_name $counted [expr {$across_step($scale_name) / double($pitch)}] \
            [expr {$pitch / $dbu}] $adjustment($name)]
    puts [format "USAGE %s %-6s mean    power %5.1f%%  cells %5.1f%%  access %5.1f%%  wires %5.1f%%  of all tracks, used %5.1f%% of open" \
            $name $scale_name [expr {100.0 * ($sum(power) + $sum(macro)) / $sum_total}] \
            [expr {100.0 * $sum(cells) / $sum_total}] [expr {100.0 * $sum(access) / $sum_total}] \
            [expr {100.0 * $sum(wires) / $sum_total}] [expr {100.0 * ($sum(access) + $sum(wires)) / $sum_open}]]
    puts [format "USAGE %s %-6s densest at %.1f %.1f um  power %5.1f%%  cells %5.1f%%  of all tracks, %.1f open tracks; used %5.1f%% of all, %5.1f%% of open (access %5.1f%%, wires %5.1f%%), %5.1f%% of capacity" \
            $name $scale_name [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] \
            [expr {100.0 * $share_power}] [expr {100.0 * $share_cells}] $open_tracks \
            [expr {100.0 * $share_total}] [expr {100.0 * $share}] [expr {100.0 * $share_access}] \
            [expr {100.0 * $share_wires}] [expr {100.0 * $share / $capacity_share}]]
    puts [format "USAGE %s %-6s top 1%% of windows above %5.1f%% of open tracks used" $name $scale_name [expr {100.0 * $top_percent}]]
  }
  array unset bins
  set shapes($name) {}
}
