# =============================================================================
# spares.tcl : spare cell clusters over the channels and streets
# =============================================================================

set block    [ord::get_db_block]
set database [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------
# Kind and master of each spare, bottom row first. The tie cell takes the
# slot named tie. Grid clusters are two rows high, and street clusters hold
# the same cells in four narrow rows, since the free part of a street is
# about 40 um wide.
set grid_layout {
  {flop_0 sdfxtp_2 inverter_0 inv_4 buffer_0 buf_4 nand_0 nand2_2 nor_0 nor2_2
   and and2_2 xor xor2_2 aoi a21oi_2}
  {flop_1 sdfxtp_2 inverter_1 inv_4 buffer_1 buf_4 nand_1 nand2_2 tie conb_1
   nor_1 nor2_2 or or2_2 mux mux2_2 oai o21ai_2}
}
set street_layout {
  {flop_0 sdfxtp_2 inverter_0 inv_4 buffer_0 buf_4}
  {flop_1 sdfxtp_2 inverter_1 inv_4 buffer_1 buf_4}
  {nand_0 nand2_2 nor_0 nor2_2 and and2_2 xor xor2_2 aoi a21oi_2}
  {nand_1 nand2_2 tie conb_1 nor_1 nor2_2 or or2_2 mux mux2_2 oai o21ai_2}
}

set approved {}
set list_handle [open $cells_dir/cells.txt]
foreach cell [split [read $list_handle] "\n"] {
  lappend approved $cell
}
close $list_handle

set masters [dict create]
foreach row [concat $grid_layout $street_layout] {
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

# Hard blockages and a margin around each signal pin are kept clear by every
# cluster, so that the macro rings stay empty and each pin keeps room for its
# access and port buffer. Soft blockages are kept clear by the grid alone.
set clearance [expr {round($spare_pin_clearance * $dbu)}]
set hard_clear {}
set soft_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend hard_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend hard_clear [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                             [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

# The clock tree stage puts the clk_core root buffer on the street rows
# within 25 um of its pin after placement, so spares keep 60 um clear of
# that pin.
set root_clearance [expr {round(60.0 * $dbu)}]
set root_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
lappend hard_clear [list [expr {[$root_box xMin] - $root_clearance}] [expr {[$root_box yMin] - $root_clearance}] \
                         [expr {[$root_box xMax] + $root_clearance}] [expr {[$root_box yMax] + $root_clearance}]]
set grid_clear [concat $hard_clear $soft_boxes]

# -----------------------------------------------------------------------------
# Row packing
# -----------------------------------------------------------------------------
# Packs cells of the given widths west to east from start, stepping over taps.
# The tie cell keeps one free site on each side (npc.2). Returns the x of each
# cell, or nothing where the row ends, a blockage or pin margin is met, or the
# cells spread over more than span. Boxes in clear must not be touched.
proc pack_row {y start widths tie_index span clear} {
  global row_pieces occupied site_step site_x0 row_step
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
    foreach box $clear {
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

# Widths and tie slot of each row of a layout, and the cluster width
proc layout_shape {layout} {
  global masters site_step
  set row_widths {}
  set tie_slots {}
  set cluster_width 0
  foreach row $layout {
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
  return [list $row_widths $tie_slots $cluster_width]
}

# Packs every row of a layout from start, bottom row at y, and marks the
# cells taken. Returns {y layout places...}, or nothing if a row fails.
# Stepping over a tap loses at most the width of one cell, so a row that
# spreads over twice the cluster width has met a blockage or a row end.
proc pack_cluster {layout y start clear} {
  global occupied row_step site_step
  lassign [layout_shape $layout] row_widths tie_slots cluster_width
  set rows {}
  set row_y $y
  foreach widths $row_widths slot $tie_slots {
    set places [pack_row $row_y $start $widths $slot [expr {2 * $cluster_width}] $clear]
    if {[llength $places] == 0} {
      return {}
    }
    lappend rows $places
    incr row_y $row_step
  }

  set row_y $y
  foreach places $rows widths $row_widths {
    foreach x $places width $widths {
      dict lappend occupied $row_y [list [expr {$x - $site_step}] [expr {$x + $width + $site_step}]]
    }
    incr row_y $row_step
  }
  return [list $y $layout {*}$rows]
}

# Middle of the cells of a packed cluster
proc cluster_centre {cluster} {
  global masters row_step
  set x0 ""
  set x1 ""
  set rows [lrange $cluster 2 end]
  foreach places $rows row [lindex $cluster 1] {
    foreach x $places {kind cell} $row {
      set right [expr {$x + [[dict get $masters $kind] getWidth]}]
      set x0 [expr {$x0 eq "" ? $x : min($x0, $x)}]
      set x1 [expr {$x1 eq "" ? $right : max($x1, $right)}]
    }
  }
  return [list [expr {($x0 + $x1) / 2.0}] [expr {[lindex $cluster 0] + [llength $rows] * $row_step / 2.0}]]
}

# Tries stacks of rows and starts in order of the distance from the cluster
# centre to the target, within reach_x and reach_y of it
proc place_cluster {layout target_x target_y reach_x reach_y clear} {
  global row_pieces row_step site_step site_x0
  lassign [layout_shape $layout] row_widths tie_slots cluster_width
  set height [expr {[llength $layout] * $row_step}]
  set candidates {}
  dict for {y pieces} $row_pieces {
    if {abs($y + $height / 2 - $target_y) > $reach_y} {
      continue
    }
    set stacked 1
    for {set row 1} {$row < [llength $layout]} {incr row} {
      if {![dict exists $row_pieces [expr {$y + $row * $row_step}]]} {
        set stacked 0
      }
    }
    if {!$stacked} {
      continue
    }
    for {set dx -$reach_x} {$dx <= $reach_x} {incr dx [expr {8 * $site_step}]} {
      set start [expr {$site_x0 + (($target_x + $dx - $site_x0) / $site_step) * $site_step}]
      set centre_x [expr {$start + $cluster_width / 2}]
      lappend candidates [list [expr {hypot($centre_x - $target_x, $y + $height / 2 - $target_y)}] $y $start]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance y start
    set cluster [pack_cluster $layout $y $start $clear]
    if {[llength $cluster] != 0} {
      return $cluster
    }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# Each grid point takes the free place nearest to it within half a pitch,
# outside every blockage
set columns   [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set pitch_x   [expr {[$core dx] / $columns}]
set pitch_y   [expr {[$core dy] / $grid_rows}]

set clusters {}
for {set grid_y 0} {$grid_y < $grid_rows} {incr grid_y} {
  for {set grid_x 0} {$grid_x < $columns} {incr grid_x} {
    set target_x [expr {[$core xMin] + $pitch_x / 2 + $grid_x * $pitch_x}]
    set target_y [expr {[$core yMin] + $pitch_y / 2 + $grid_y * $pitch_y}]
    set cluster [place_cluster $grid_layout $target_x $target_y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}] $grid_clear]
    if {[llength $cluster] != 0} {
      lappend clusters $cluster
    }
  }
}
set grid_count [llength $clusters]

# -----------------------------------------------------------------------------
# Streets
# -----------------------------------------------------------------------------
# The grid keeps out of the soft street blockages, whose far ends lie over
# 250 um from the channel. Each street is cut into equal stretches of at
# most a grid pitch, down the rows that it leaves free of hard blockages and
# pin margins, and a stretch out of reach takes a narrow cluster near its
# middle.
lassign [layout_shape $street_layout] street_widths street_slots street_width
set centres [lmap cluster $clusters {cluster_centre $cluster}]
set reach_limit [expr {($spare_reach - 5.0) * $dbu}]
foreach soft $soft_boxes {
  lassign $soft s0 s1 s2 s3
  set free_rows {}
  dict for {y pieces} $row_pieces {
    if {$y < $s1 || $y + $row_step > $s3} {
      continue
    }
    foreach piece $pieces {
      set free [list [list [expr {max([lindex $piece 0], $s0)}] [expr {min([lindex $piece 1], $s2)}]]]
      foreach box $hard_clear {
        lassign $box b0 b1 b2 b3
        if {$b1 >= $y + $row_step || $b3 <= $y} {
          continue
        }
        set cut {}
        foreach interval $free {
          lassign $interval a b
          if {$b2 <= $a || $b0 >= $b} {
            lappend cut $interval
            continue
          }
          if {$b0 > $a} {
            lappend cut [list $a $b0]
          }
          if {$b2 < $b} {
            lappend cut [list $b2 $b]
          }
        }
        set free $cut
      }
      foreach interval $free {
        if {[lindex $interval 1] - [lindex $interval 0] >= $site_step} {
          lappend free_rows [list $y {*}$interval]
        }
      }
    }
  }
  if {[llength $free_rows] == 0} {
    continue
  }

  set bottom [tcl::mathfunc::min {*}[lmap entry $free_rows {lindex $entry 0}]]
  set top    [expr {[tcl::mathfunc::max {*}[lmap entry $free_rows {lindex $entry 0}]] + $row_step}]
  set count  [expr {int(ceil(double($top - $bottom) / ($spare_pitch * $dbu)))}]
  set step   [expr {($top - $bottom) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set target_y [expr {$bottom + $step / 2 + $index * $step}]

    # A stretch that the grid or an earlier street cluster already reaches,
    # such as the mouth of a pair street, is left clear for the SRAM buses.
    # Sites are sampled every eight, so 5 um of the reach is held back.
    set reached 1
    foreach entry $free_rows {
      lassign $entry y a b
      if {abs($y + $row_step / 2 - $target_y) > $step / 2} {
        continue
      }
      for {set x $a} {$reached} {set x [expr {min($x + 8 * $site_step, $b)}]} {
        set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
          expr {hypot($x - [lindex $centre 0], $y + $row_step / 2 - [lindex $centre 1])}
        }]]
        if {$nearest > $reach_limit} {
          set reached 0
        }
        if {$x == $b} {
          break
        }
      }
    }
    if {$reached} {
      continue
    }

    # Centre of the free piece, wide enough for the cluster, on the row
    # nearest the target
    set pieces {}
    foreach entry $free_rows {
      lassign $entry y a b
      if {$b - $a >= $street_width} {
        lappend pieces [list [expr {abs($y + $row_step / 2 - $target_y)}] $a $b]
      }
    }
    if {[llength $pieces] == 0} {
      error "spares: no free piece of a street is wide enough for a cluster"
    }
    lassign [lindex [lsort -real -index 0 $pieces] 0] distance a b
    set target_x [expr {($a + $b) / 2}]

    set cluster [place_cluster $street_layout $target_x $target_y [expr {($s2 - $s0) / 2}] [expr {$step / 2}] $hard_clear]
    if {[llength $cluster] == 0} {
      error [format "spares: no room for a street cluster near %.1f %.1f" \
               [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]
    }
    lappend clusters $cluster
    lappend centres [cluster_centre $cluster]
  }
}
set street_count [expr {[llength $clusters] - $grid_count}]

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
  set row_y [lindex $cluster 0]
  set layout [lindex $cluster 1]
  set tie_net [odb::dbNet_create $block spare_tie_${number}_low]
  $tie_net setSigType SIGNAL
  foreach places [lrange $cluster 2 end] row $layout {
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
    incr row_y $row_step
  }
  $tie_net setDoNotTouch 1
  incr number
}

puts [format "SPARES %d clusters, %d on a %d x %d grid of %.1f x %.1f um and %d in the streets, %d spare cells" \
        $number $grid_count $columns $grid_rows [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] \
        $street_count $spare_count]
