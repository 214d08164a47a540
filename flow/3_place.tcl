# =============================================================================
# 3_place.tcl : placement, scan stitch, repair and legalization
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 2_floorplan
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# First placement and scan stitch
# -----------------------------------------------------------------------------
# The chains are stitched on a wire-length placement, before any timing work,
# so that the scan inputs count in the timing-driven placement.
global_placement -density $place_density
log_step "first placement"

source $flow_dir/scan_stitch.tcl
log_step "scan stitch"

# Synthesis leaves one tie cell for every tied pin of the ten SRAMs' idle
# ports, and its long wires broke the antenna rule. Each load gets its own
# tie cell beside it.
repair_tie_fanout -separation 1
log_step "tie cells"

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $place_density
log_step "timing-driven placement"

# The output stream's registers drive their pins with no logic between, so
# each moves to the east edge beside its pin, and legalization settles it.
# Timing-driven placement may already have buffered a pin's net, with
# buffers or pairs of inverters.
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set core_box [$block getCoreArea]
set edge_x [expr {[$core_box xMax] - 4 * [$block micronsToDbu 2.76]}]
set edge_moved 0
# The pins stand about 2 um apart, so the registers take four columns 20 um
# apart, which keeps the edge's gcells below their routing capacity.
set edge_columns 4
set edge_column_pitch [$block micronsToDbu 20.0]
foreach port [get_ports {m_valid m_last m_data[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set driver [net_driver_inst [$bterm getNet]]
  set chain {}
  for {set hops 0} {$hops < 6 && $driver ne "" && [regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} {incr hops} {
    lappend chain $driver
    set driver [net_driver_inst [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || ![[$driver getMaster] isSequential]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set column_x [expr {$edge_x - ($edge_moved % $edge_columns) * $edge_column_pitch}]
  foreach inst [linsert $chain end $driver] {
    $inst setLocation [expr {$column_x - [[$inst getMaster] getWidth]}] $pin_y
  }
  incr edge_moved
}
puts "PLACE output registers moved to the east edge: $edge_moved"

estimate_parasitics -placement
report_corner_timing "placed"

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
buffer_ports

# The nets from the ports to their new buffers stay short and untouched.
# Repair that hung a buffer far away on a scan_in net left millimetres of
# met4 on a port, which no count of diodes could protect.
set port_nets [get_nets -quiet {s_valid s_last s_data[*] m_ready s_ready m_valid m_last m_data[*]
                                st_busy st_error scan_en scan_in[*] scan_out[*]}]
set_dont_touch $port_nets

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
log_step "repair design"

# conb_1 next to some cells breaks npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_corner_timing "repaired"

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin [dict get $setup_margin place]
log_step "repair setup"

repair_hold $hold_margin
log_step "repair hold"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corner_timing "final"

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3

set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $tap_master} {
    incr placed_cells
  }
}
puts "PLACE cells without taps and macros: $placed_cells"

save_stage 3_place 1
log_step "done"
