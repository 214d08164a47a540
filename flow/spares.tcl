# =============================================================================
# spares.tcl : spare cell clusters on a grid over the free rows
# =============================================================================

set block    [ord::get_db_block]
set database [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------
# Kind and master of each spare, lower row then upper row. The tie cell takes
# the slot named tie.
set spare_rows {
  {flop_0 sdfxtp_2 inverter_0 inv_4 buffer_0 buf_4 nand_0 nand2_2 nor_0 nor2_2
   and and2_2 xor xor2_2 aoi a21oi_2}
  {flop_1 sdfxtp_2 inverter_1 inv_4 buffer_1 buf_4 nand_1 nand2_2 tie conb_1
   nor_1 nor2_2 or or2_2 mux mux2_2 oai o21ai_2}
}

set approved {}
set list_handle [open $cells_dir/cells.txt]
foreach cell [split [read $list_handle] "\n"] {
  lappend approved $cell
}
close $list_handle

set masters [dict create]
foreach row $spare_rows {
  foreach {kind cell} $row {
    set name sky130_fd_sc_hd__$cell
    if {[lsearch -exact $approved $name] < 0} {
      error "spares: $name is not on the approved list"
    }
    set master [$database findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no view of $name"
    }
    dict set masters $kind $master
  }
}
if {[[dict get $masters tie] getName] ne $tie_cell} {
  error "spares: the tie slot holds [[dict get $masters tie] getName], the flow ties with $tie_cell"
}

# -----------------------------------------------------------------------------
# Rows, taps, blockages and pins
# -----------------------------------------------------------------------------
set core      [$block getCoreArea]
set site_step [[lindex [$block getRows] 0] getSpacing]
set row_step  [[[lindex [$block getRows] 0] getSite] getHeight]
set site_x0   [$core xMin]

set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_step) * $row_step}]
  for {} {$y < [$box yMax]} {incr y $row_step} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# Every placement blockage, hard or soft, is kept clear, and so is a margin
# around each signal pin so that its access and port buffer keep their room.
set clearance [expr {round($spare_pin_clearance * $dbu)}]
set keep_clear {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend keep_clear [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                             [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

# -----------------------------------------------------------------------------
# Row packing
# -----------------------------------------------------------------------------
# Packs cells of the given widths west to east from start, stepping over taps.
# The tie cell keeps one free site on each side (npc.2). Returns the x of each
# cell, or nothing where the row ends, a blockage or pin margin is met, or the
# cells spread over more than span.
proc pack_row {y start widths tie_index span} {
  global row_pieces occupied keep_clear site_step site_x0 row_step
  if {![dict exists $row_pieces $y]} {
    return {}
  }
  set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  set places {}
  set position $start
  set index 0
  foreach width $widths {
    set pad [expr {$index == $tie_index ? $site_step : 0}]
    for {set tries 0} {$tries < 16} {incr tries} {
      set x0 [expr {$position}]
      set x1 [expr {$position + $width + 2 * $pad}]
      set moved 0
      foreach interval $taken {
        lassign $interval t0 t1
        if {$t0 < $x1 && $t1 > $x0} {
          set position [expr {$site_x0 + int(ceil(double($t1 - $site_x0) / $site_step)) * $site_step}]
          set moved 1
          break
        }
      }
      if {!$moved} {
        break
      }
    }
    if {$moved || $x1 - $start > $span} {
      return {}
    }
    set inside 0
    foreach piece [dict get $row_pieces $y] {
      if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return {}
    }
    foreach box $keep_clear {
      lassign $box b0 b1 b2 b3
      if {$b0 < $x1 && $b2 > $x0 && $b1 < $y + $row_step && $b3 > $y} {
        return {}
      }
    }
    lappend places [expr {$x0 + $pad}]
    lappend taken [list $x0 $x1]
    set position $x1
    incr index
  }
  return $places
}

proc row_orient {y x} {
  global row_pieces
  foreach piece [dict get $row_pieces $y] {
    if {[lindex $piece 0] <= $x && $x < [lindex $piece 1]} {
      return [lindex $piece 2]
    }
  }
  error "spares: no row at $x $y"
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
set columns   [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set pitch_x   [expr {[$core dx] / $columns}]
set pitch_y   [expr {[$core dy] / $grid_rows}]

set row_widths {}
set tie_slots {}
set cluster_width 0
foreach row $spare_rows {
  set widths {}
  set slot -1
  set total [expr {2 * $site_step}]
  foreach {kind cell} $row {
    if {$kind eq "tie"} {
      set slot [llength $widths]
    }
    lappend widths [[dict get $masters $kind] getWidth]
    incr total [[dict get $masters $kind] getWidth]
  }
  lappend row_widths $widths
  lappend tie_slots $slot
  set cluster_width [expr {max($cluster_width, $total)}]
}

# Stepping over a tap loses at most the width of one cell, so a cluster row
# that spreads over twice its own width has met a blockage or a row end.
set cluster_span [expr {2 * $cluster_width}]

# Each grid point takes the free place nearest to it within half a pitch,
# two rows high, found by trying row pairs and starts in order of distance.
set clusters {}
set search_y [expr {$pitch_y / 2}]
set search_x [expr {$pitch_x / 2}]
set start_step [expr {8 * $site_step}]
for {set grid_y 0} {$grid_y < $grid_rows} {incr grid_y} {
  for {set grid_x 0} {$grid_x < $columns} {incr grid_x} {
    set target_x [expr {[$core xMin] + $pitch_x / 2 + $grid_x * $pitch_x}]
    set target_y [expr {[$core yMin] + $pitch_y / 2 + $grid_y * $pitch_y}]

    set candidates {}
    dict for {y pieces} $row_pieces {
      if {abs($y + $row_step - $target_y) > $search_y || ![dict exists $row_pieces [expr {$y + $row_step}]]} {
        continue
      }
      for {set dx -$search_x} {$dx <= $search_x} {incr dx $start_step} {
        set start [expr {$site_x0 + (($target_x + $dx - $site_x0) / $site_step) * $site_step}]
        set centre_x [expr {$start + $cluster_width / 2}]
        lappend candidates [list [expr {hypot($centre_x - $target_x, $y + $row_step - $target_y)}] $y $start]
      }
    }

    set found ""
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance y start
      set lower [pack_row $y $start [lindex $row_widths 0] [lindex $tie_slots 0] $cluster_span]
      if {[llength $lower] == 0} {
        continue
      }
      set upper [pack_row [expr {$y + $row_step}] $start [lindex $row_widths 1] [lindex $tie_slots 1] $cluster_span]
      if {[llength $upper] == 0} {
        continue
      }
      set found [list $y $lower $upper]
      break
    }
    if {$found eq ""} {
      continue
    }

    # Both rows are marked taken before the next grid point looks
    lassign $found y lower upper
    foreach row_y [list $y [expr {$y + $row_step}]] places [list $lower $upper] widths $row_widths {
      foreach x $places width $widths {
        dict lappend occupied $row_y [list [expr {$x - $site_step}] [expr {$x + $width + $site_step}]]
      }
    }
    lappend clusters $found
  }
}

# -----------------------------------------------------------------------------
# Instances and ties
# -----------------------------------------------------------------------------
set clock_net   [[$block findBTerm clk_core] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_en_net eq "NULL"} {
  error "spares: clk_core or scan_en drives no net"
}

set number 0
set spare_count 0
foreach cluster $clusters {
  lassign $cluster y lower upper
  set tie_net [odb::dbNet_create $block spare_tie_${number}_low]
  $tie_net setSigType SIGNAL
  foreach row_y [list $y [expr {$y + $row_step}]] places [list $lower $upper] row $spare_rows {
    foreach x $places {kind cell} $row {
      set master [dict get $masters $kind]
      if {$kind eq "tie"} {
        set inst [odb::dbInst_create $block $master spare_tie_$number]
        [$inst findITerm LO] connect $tie_net
      } else {
        set inst [odb::dbInst_create $block $master spare_${number}_$kind]
        incr spare_count
      }
      $inst setOrient [row_orient $row_y $x]
      $inst setLocation $x $row_y
      $inst setPlacementStatus LOCKED

      # Flops take the ungated clock and scan enable, and the stitch gives
      # them their scan input. They stay free of dont_touch, since the tree
      # builder must reach them.
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch -- [$mterm getName] {
          CLK     { $iterm connect $clock_net }
          SCE     { $iterm connect $scan_en_net }
          SCD     { }
          default { $iterm connect $tie_net }
        }
      }
      if {![string match flop_* $kind]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  incr number
}

puts [format "SPARES %d clusters on a %d x %d grid of %.1f x %.1f um, %d spare cells" \
        $number $columns $grid_rows [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] $spare_count]
