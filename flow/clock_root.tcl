# =============================================================================
# clock_root.tcl : clk_core root buffer beside its pin
# =============================================================================

# -----------------------------------------------------------------------------
# Pin
# -----------------------------------------------------------------------------
set root_port   clk_core
set root_master sky130_fd_sc_hd__clkbuf_16

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  [$block findBTerm $root_port]
if {$port eq "NULL" || [llength [$port getBPins]] != 1} {
  error "clock_root: $root_port has no single pin"
}
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# -----------------------------------------------------------------------------
# Nearest row site
# -----------------------------------------------------------------------------
# The pin lies in the keep-out ring of G6, so the root goes to the nearest
# free site of the street rows, counted from the cell's middle.
set master [[ord::get_db] findMaster $root_master]
set width  [$master getWidth]
set best   {}
foreach row [$block getRows] {
  set box     [$row getBBox]
  set spacing [$row getSpacing]
  if {[$box xMax] - [$box xMin] < $width} {
    continue
  }
  set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $spacing) * $spacing}]
  set distance [expr {abs($x + $width / 2 - $pin_x) + abs([$box yMin] - $pin_y)}]
  if {$best eq {} || $distance < [lindex $best 0]} {
    set best [list $distance $x [$box yMin] [$row getOrient]]
  }
}
if {$best eq {}} {
  error "clock_root: no row takes $root_master"
}
lassign $best root_distance root_x root_y root_orient

# A root further up the street gives back what the move wins
set root_distance_max 25.0
if {$root_distance / double($dbu) > $root_distance_max} {
  error [format "clock_root: nearest site lies %.1f um from the pin" [expr {$root_distance / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Root buffer
# -----------------------------------------------------------------------------
insert_buffer -net $root_port -buffer_cell $root_master -buffer_name clock_root -net_name clock_root
set root_inst ""
foreach iterm [[$port getNet] getITerms] {
  if {[[$iterm getInst] getMaster] eq $master} {
    set root_inst [$iterm getInst]
  }
}
if {$root_inst eq "" || [llength [[$port getNet] getITerms]] != 1} {
  error "clock_root: $root_port does not drive the new root alone"
}
$root_inst setLocation $root_x $root_y
$root_inst setOrient $root_orient
$root_inst setPlacementStatus FIRM

# The tree builder otherwise puts a root of its own on the port net, ahead of
# this one, and later repair would resize it.
set_dont_touch [get_cells [$root_inst getName]]
set_dont_touch [get_nets [[$port getNet] getName]]

set root_name [$root_inst getName]
puts [format "ROOT %s %s at %.2f %.2f, %.1f um from the pin" $root_name $root_master \
        [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [expr {$root_distance / double($dbu)}]]
