# =============================================================================
# 7_eco.tcl : timing ECO on the routed database
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl

set ::clock_tree_built 1
open_stage 5_route
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set block [ord::get_db_block]
log_step "open"

# The parasitics of the routed stage are read back rather than extracted here,
# because extraction drops the router's patches from the database in memory.
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.$corner.spef
}
report_stage "7_eco before"
log_step "read_spef"

# -----------------------------------------------------------------------------
# Decision
# -----------------------------------------------------------------------------
# Slack is judged against small margins here. The wires are extracted, so the
# margins only cover the difference to the sign-off extraction.
set eco_setup_margin 0.05
set eco_hold_margin  0.03
set setup_slack [worst_slack -max -corner slow]
set hold_slack  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set needs_eco   [expr {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $electrical > 0}]
report_figure electrical_violations $electrical
report_figure eco_needed $needs_eco

# -----------------------------------------------------------------------------
# Snapshot of the routed netlist
# -----------------------------------------------------------------------------
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc inst_signature {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

if {$needs_eco} {
  foreach net [$block getNets] {
    set net_before([$net getName]) [net_signature $net]
  }
  foreach inst [$block getInsts] {
    set inst_before([$inst getName]) [inst_signature $inst]
    set status_before([$inst getName]) [$inst getPlacementStatus]
  }

  # ---------------------------------------------------------------------------
  # Repair
  # ---------------------------------------------------------------------------
  # Limits are repaired with their margins on every round, since extraction
  # after fill can tip a driver that sits just inside its limit.
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
  log_step "repair_timing"

  # Only new and resized cells move in legalization
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists inst_before($name)] && [lindex $inst_before($name) 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status_before($name)]} {
      $inst setPlacementStatus $status_before($name)
    }
  }
  check_placement
  log_step "detailed_placement"

  # ---------------------------------------------------------------------------
  # Touched nets
  # ---------------------------------------------------------------------------
  # A net is rerouted when its pins changed or one of its cells moved or was
  # resized. Its old wire is destroyed so that the router starts it afresh.
  set touched [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists net_before($name)] || $net_before($name) ne [net_signature $net]} {
      dict set touched $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists inst_before($name)] && $inst_before($name) eq [inst_signature $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  report_figure eco_nets_rerouted $rewired
  global_route -end_incremental
  log_step "global_route incremental"

  # ---------------------------------------------------------------------------
  # Detailed route
  # ---------------------------------------------------------------------------
  set drc_report $build_dir/7_eco_drc.rpt
  set antenna_diode sky130_fd_sc_hd__diode_2
  detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -verbose              1
  report_figure drc_markers [drt::detailed_route_num_drvs]
  log_step "detailed_route"

  for {set round 1} {$round <= 3} {incr round} {
    set antenna_count [check_antennas -report_file $build_dir/7_eco_antenna.rpt]
    report_figure antenna_violations_$round $antenna_count
    if {$antenna_count == 0} {
      break
    }
    repair_antennas $antenna_diode -ratio_margin 65
    detailed_route \
      -output_drc           $drc_report \
      -bottom_routing_layer $signal_layer_min \
      -top_routing_layer    $signal_layer_max \
      -verbose              1
    report_figure drc_markers [drt::detailed_route_num_drvs]
    log_step "antenna round $round"
  }
}

save_stage 7_eco 1
log_step "saved"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
if {$needs_eco} {
  extract_corners 7_eco
  log_step "extract_parasitics"
}
report_clock_figures
report_stage "7_eco"
set antenna_count [check_antennas]
report_figure antenna_violations $antenna_count
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

if {$needs_eco && [drt::detailed_route_num_drvs] > 0} {
  error "7_eco: [drt::detailed_route_num_drvs] routing violations left"
}
if {$antenna_count > 0} {
  error "7_eco: $antenna_count antenna violations left"
}
