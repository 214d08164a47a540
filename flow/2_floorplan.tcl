# =============================================================================
# 2_floorplan.tcl : outline, macros, pins, taps and power grid
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

if {[info exists ::env(DPM_NETLIST)]} {
  set netlist_file [file normalize $::env(DPM_NETLIST)]
} else {
  set netlist_file $root_dir/build/synth/dpm.v
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
set_thread_count $threads
load_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $netlist_file
link_design dpm

# No constraints are read here, so that a change of the SDC restarts the flow
# at placement. Pins are placed for wire length alone.
source $flow_dir/scan_swap.tcl
set_dont_use $dont_use_cells
log_step "scan swap"

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 10} {
  error "expected 10 instances of $sram_master, found [llength $srams]"
}

set sram_master_db [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# One tap of one site every two tap distances along each row
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_target [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target_util - $tap_share)}]

# Margins sit on the site width in x and the row height in y, where the
# floorplan snaps the core. A bottom margin of two rows puts the south row's
# top edge 1.08 um above a multiple of 6.9 um, the nearest that flush allows.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

# Die is die_aspect wide by 1 high: (aspect * h - 2 mx) * (h - 2 my) = core
set quad_a $die_aspect
set quad_b [expr {-2.0 * ($margin_x + $die_aspect * $margin_y)}]
set quad_c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_h_est [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $quad_a * $quad_c)) / (2.0 * $quad_a)}]
set sites [expr {int(round(($die_aspect * $die_h_est - 2.0 * $margin_x) / $site_width))}]
set rows_est [expr {int(round(($die_h_est - 2.0 * $margin_y) / $row_height))}]

# The north row is flush with the core top. Of the row counts whose top edge
# lies within 0.45 um of the SRAM edge offset, the one nearest the estimate
# is taken.
proc edge_error {top pitch offset} {
  set phase [expr {fmod($top - $offset, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  return [expr {$phase > $pitch / 2.0 ? $phase - $pitch : $phase}]
}
set rows ""
for {set step 0} {$step <= 12 && $rows eq ""} {incr step} {
  foreach count [list [expr {$rows_est - $step}] [expr {$rows_est + $step}]] {
    set top [expr {$margin_y + $count * $row_height}]
    if {$rows eq "" && abs([edge_error $top $sram_edge_pitch $sram_edge_offset]) <= 0.45} {
      set rows $count
    }
  }
}
if {$rows eq ""} {
  error "no row count near $rows_est puts the north SRAM edge on the 6.9 um grid"
}

# The width follows the chosen height, so the die keeps its 1.5:1 shape
set core_x0 $margin_x
set core_y0 $margin_y
set core_y1 [expr {$margin_y + $rows * $row_height}]
set die_y1  [expr {$core_y1 + $margin_y}]
set sites   [expr {int(round(($die_aspect * $die_y1 - 2.0 * $margin_x) / $site_width))}]
set core_x1 [expr {$margin_x + $sites * $site_width}]
set die_x1  [expr {$core_x1 + $margin_x}]

puts "FLOORPLAN cell area      [format %12.1f $cell_area] um2 (scan flops included)"
puts "FLOORPLAN macro area     [format %12.1f $macro_area] um2"
puts "FLOORPLAN tap share      [format %12.4f $tap_share]"
puts "FLOORPLAN core target    [format %12.1f $core_target] um2 at [expr {100 * $target_util}] %"
puts "FLOORPLAN core           [format %.2f $core_x0] [format %.2f $core_y0] [format %.2f $core_x1] [format %.2f $core_y1] ($sites sites, $rows rows)"
puts "FLOORPLAN die            0 0 [format %.2f $die_x1] [format %.2f $die_y1] (aspect [format %.3f [expr {$die_x1 / $die_y1}]])"

# The frozen outline is used once it exists; the derivation above stays as
# the record of how it was found and of how far the netlist has moved since.
if {[info exists frozen_die]} {
  lassign $frozen_core core_x0 core_y0 core_x1 core_y1
  lassign $frozen_die die_x0 die_y0 die_x1 die_y1
  puts "FLOORPLAN frozen die     0 0 [format %.2f $die_x1] [format %.2f $die_y1]"
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
log_step "outline"

# -----------------------------------------------------------------------------
# Macro plan
# -----------------------------------------------------------------------------
# Port 0 (data, mask and low address on the bottom edge, control and high
# address low on the left edge) faces the channel in every SRAM. Port 1 is
# tied off and faces away from it.
#   north row: G0 MY | G1 R0    G2 MY | G3 R0   bottom edge faces south
#   south row: G4 R180 | G5 MX  G6 R180 | G7 MX top edge faces north
# Mirrored neighbours put the left-edge pins of each pair into the street
# between them. R0 (R0) and R1 (MX) face the corridor between them and keep
# their left-edge pins towards the range stage in the west.
proc site_snap {length} {
  global site_width
  return [expr {ceil($length / $site_width - 1e-6) * $site_width}]
}
set street [site_snap $pair_street]
set middle [site_snap $middle_street]

set column_x [list $core_x0]
lappend column_x [expr {[lindex $column_x 0] + $sram_width + $street}]
lappend column_x [expr {[lindex $column_x 1] + $sram_width + $middle}]
lappend column_x [expr {[lindex $column_x 2] + $sram_width + $street}]
if {[lindex $column_x 3] + $sram_width > $core_x1} {
  error "bank row does not fit in the core width"
}

set south_y $core_y0
set north_y [expr {$core_y1 - $sram_height}]
set channel_y0 [expr {$south_y + $sram_height}]
set channel_y1 $north_y

# The corridor takes a little over half of what the two ray SRAMs leave
set spare [expr {$channel_y1 - $channel_y0 - 2.0 * $sram_height}]
set strip [expr {0.225 * $spare}]
if {$strip < $ray_strip_min} {
  error "strips of [format %.1f $strip] um are under $ray_strip_min um"
}
proc edge_snap {y} {
  global sram_height sram_edge_pitch sram_edge_offset
  set top [expr {$y + $sram_height}]
  set shift [edge_error $top $sram_edge_pitch $sram_edge_offset]
  return [expr {round(($y - $shift) * 200.0) / 200.0}]
}
set ray_x  [expr {$core_x1 - $sram_width}]
set r1_y   [edge_snap [expr {$channel_y0 + $strip}]]
set r0_y   [edge_snap [expr {$channel_y1 - $strip - $sram_height}]]

set plan [dict create]
dict set plan g0 [list [lindex $column_x 0] $north_y MY]
dict set plan g1 [list [lindex $column_x 1] $north_y R0]
dict set plan g2 [list [lindex $column_x 2] $north_y MY]
dict set plan g3 [list [lindex $column_x 3] $north_y R0]
dict set plan g4 [list [lindex $column_x 0] $south_y R180]
dict set plan g5 [list [lindex $column_x 1] $south_y MX]
dict set plan g6 [list [lindex $column_x 2] $south_y R180]
dict set plan g7 [list [lindex $column_x 3] $south_y MX]
dict set plan r0 [list $ray_x $r0_y R0]
dict set plan r1 [list $ray_x $r1_y MX]

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------
set placed [dict create]
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {(?:^|[./])u_(g[0-7]|r[01])[./]} $name -> slot]} {
    error "SRAM $name matches no planned slot"
  }
  if {[dict exists $placed $slot]} {
    error "SRAM slot $slot taken twice ($name)"
  }
  lassign [dict get $plan $slot] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  if {abs([$box xMin] - round($x * $dbu)) > 1 || abs([$box yMin] - round($y * $dbu)) > 1} {
    error "SRAM $name landed at [$box xMin] [$box yMin], planned $x $y"
  }
  dict set placed $slot $inst
  puts [format "MACRO %-3s %-28s %-5s %9.2f %9.2f top %9.2f" $slot $name $orient $x $y [expr {$y + $sram_height}]]
}
puts [format "FLOORPLAN strips %.1f um, corridor %.1f um" \
        [expr {$r1_y - $channel_y0}] [expr {$r0_y - $r1_y - $sram_height}]]
log_step "macros"

# -----------------------------------------------------------------------------
# Keep-outs and street blockages
# -----------------------------------------------------------------------------
proc clip_core {x0 y0 x1 y1} {
  global core_x0 core_y0 core_x1 core_y1
  return [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
               [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}
proc add_blockage {box soft} {
  global block dbu
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
                  [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

foreach slot [dict keys $placed] {
  set box [[dict get $placed $slot] getBBox]
  add_blockage [clip_core [expr {[$box xMin] / double($dbu) - $keepout}] \
                          [expr {[$box yMin] / double($dbu) - $keepout}] \
                          [expr {[$box xMax] / double($dbu) + $keepout}] \
                          [expr {[$box yMax] / double($dbu) + $keepout}]] 0
}

# Streets stay clear of logic along their length and at their mouths
set mouth [expr {2.0 * $keepout}]
foreach {west east row} {0 1 north 1 2 north 2 3 north 0 1 south 1 2 south 2 3 south} {
  set x0 [expr {[lindex $column_x $west] + $sram_width}]
  set x1 [lindex $column_x $east]
  if {$row eq "north"} {
    add_blockage [clip_core $x0 [expr {$north_y - $mouth}] $x1 $core_y1] 1
  } else {
    add_blockage [clip_core $x0 $core_y0 $x1 [expr {$channel_y0 + $mouth}]] 1
  }
}
log_step "blockages"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
if {[info exists pin_placement]} {
  # The released block's pins, shape for shape, so that either block fits the
  # same slot; every port of this netlist must have one.
  source $pin_placement
  if {$released_pin_units != $dbu} {
    error "pin list in $released_pin_units units a micron, database in $dbu"
  }
  set tech [[ord::get_db] getTech]
  foreach entry $released_pins {
    lassign $entry name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "released pin $name is no port of this netlist"
    }
    if {[llength [$bterm getBPins]] != 0} {
      error "released pin $name is listed twice"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "released pin $name is on unknown layer $layer_name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
  }
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no released pin"
    }
  }
  puts "FLOORPLAN released pins  [llength $released_pins] from [file tail $pin_placement]"
} else {
  set west_pins  [get_ports {s_* clk_in rst_in_n}]
  set east_pins  [get_ports {m_*}]
  set south_pins [get_ports {clk_core rst_core_n st_* scan_*}]

  set corridor_y0 [expr {$r1_y + $sram_height}]
  set corridor_y1 $r0_y
  set street_x0   [expr {[lindex $column_x 1] + $sram_width}]
  set street_x1   [lindex $column_x 2]

  set_io_pin_constraint -pin_names $west_pins \
    -region left:[format %.2f [expr {$channel_y0 + $keepout}]]-[format %.2f [expr {$channel_y1 - $keepout}]]
  set_io_pin_constraint -pin_names $east_pins \
    -region right:[format %.2f [expr {$corridor_y0 + 10.0}]]-[format %.2f [expr {$corridor_y1 - 10.0}]]
  set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[format %.2f [expr {$street_x0 + 10.0}]]-[format %.2f [expr {$street_x1 - 10.0}]]

  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}
log_step "pins"

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows are cut at the keep-out ring, and pieces shorter than the tap distance
# are dropped because they would get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $keepout -halo_width_y $keepout -row_min_width $tap_distance
log_step "taps"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
source $flow_dir/spares.tcl
log_step "spares"

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 46.00 -offset 23.00
add_pdn_stripe -grid core_grid -layer met5 -width 3.20 -pitch 54.40 -offset 27.20 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The SRAM supply pins are met4 columns on both sides of each macro; the
# core's met5 straps run over the macros and drop vias onto them.
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
log_step "power grid"

# Straps that reach the die edge become the supply pins. Only the met5 ends
# on the west and east edges may be pins, since they are the feed points.
set die_box [$block getDieArea]
foreach net_name $power_nets {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "no supply pin on $net_name"
  }
  set edge_count [dict create west 0 east 0]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "met5" && [$box xMin] == [$die_box xMin]} {
        dict incr edge_count west
      } elseif {$layer eq "met5" && [$box xMax] == [$die_box xMax]} {
        dict incr edge_count east
      } else {
        error "supply pin of $net_name on $layer at [$box xMin] [$box yMin] is no west or east met5 strap end"
      }
    }
  }
  if {[dict get $edge_count west] == 0 || [dict get $edge_count east] == 0} {
    error "supply pins of $net_name: $edge_count"
  }
  puts "FLOORPLAN supply pins $net_name: [dict get $edge_count west] west, [dict get $edge_count east] east"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set tap_area 0.0
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts "FLOORPLAN taps           [format %12.1f $tap_area] um2"
puts "FLOORPLAN utilization    [format %12.2f [expr {100.0 * ($std_area + $tap_area + $macro_area) / $core_area}]] %"

save_stage 2_floorplan 1
log_step "done"
