# =============================================================================
# 7_eco.tcl : timing and antenna ECO on the routed database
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

# Detailed route of both ECOs
set drc_report $build_dir/7_eco_drc.rpt
set routed 0
proc route_details {} {
  global drc_report signal_layer_min signal_layer_max routed
  detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -verbose              1
  set routed 1
  report_figure drc_markers [drt::detailed_route_num_drvs]
}

# -----------------------------------------------------------------------------
# Decision
# -----------------------------------------------------------------------------
# The wires are extracted here, so the hold margin only covers the difference
# to the sign-off extraction. The setup margin is the stage's own.
set eco_setup_margin [dict get $setup_margin eco]
set eco_hold_margin  0.03
set setup_slack [worst_slack -max -corner slow]
set hold_slack  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Sign-off's extraction read a scan net of the faster grade 3.5% over this
# one's and 0.9% over its limit, so a worst pin within 10% of its slew or
# capacitance limit also calls for the stage's repair.
set electrical_margin 0.10
proc limit_near {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -digits 4
  set text [sta::redirect_string_end]
  set near 0
  set read 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      incr read
      if {$slack < $margin * $limit} {
        puts [format "ELECTRICAL %s %.4f against %.4f" $pin $value $limit]
        incr near
      }
    }
  }
  if {$read != 2} {
    error "7_eco: $read of 2 limit checks read"
  }
  return $near
}
set near_limit [limit_near $electrical_margin]
report_figure electrical_near_limit $near_limit
set electrical [expr {$electrical + $near_limit}]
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
  route_details
  log_step "detailed_route"
}

# -----------------------------------------------------------------------------
# Antenna closure
# -----------------------------------------------------------------------------
# The kit's LEF gives the DIODE pin of diode_2 a gate area, so the router's own
# check reads every net that carries a diode at under half its ratio and passes
# it. Each round therefore writes the DEF and judges it in a separate openroad
# session that drops that gate area.
proc antenna_violations {round} {
  global build_dir root_dir
  set def_file $build_dir/7_eco.def
  set list_file $build_dir/7_eco_antenna_$round.txt
  set log_file $build_dir/7_eco_antenna_$round.log
  write_def $def_file
  set ::env(DPM_ANTENNA_DEF) $def_file
  set ::env(DPM_ANTENNA_LIST) $list_file
  if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $root_dir/scripts/antenna_check.tcl \
                > $log_file 2>@1}]} {
    error "7_eco: antenna check failed, see $log_file"
  }
  set handle [open $list_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set violations {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      error "7_eco: unreadable line in $list_file: $line"
    }
    lappend violations $line
  }
  return $violations
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_tie_output {iterm} {
  global tie_cell
  return [expr {$iterm ne "" && [[[$iterm getInst] getMaster] getName] eq $tie_cell}]
}

# Each diode_2 adds 0.4347 um2 of diffusion, and the PDK's side-area rule on
# met1 to met4 raises the limit by 400 per um2 of diffusion. A net that needs
# more than the diode limit is left as it is, so the stage fails on it.
set diode_master   [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_step     [expr {400.0 * 0.4347}]
set diode_limit    20
set split_master   [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set antenna_rounds 3
set antenna_edits  0
set new_cells      0

for {set round 0} {1} {incr round} {
  set violations [antenna_violations $round]
  set by_net [dict create]
  foreach violation $violations {
    lassign $violation net_name inst_name pin_name layer ratio limit
    dict lappend by_net $net_name [list $inst_name $pin_name [expr {$ratio - $limit}]]
  }
  report_figure antenna_nets_$round [dict size $by_net]
  report_figure antenna_pins_$round [llength $violations]
  log_step "antenna check $round"
  if {[dict size $by_net] == 0 || $round == $antenna_rounds} {
    break
  }

  global_route -start_incremental
  set touched [dict create]
  set placed [dict create]
  dict for {net_name sinks} $by_net {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "7_eco: antenna net $net_name not in the database"
    }

    # Worst sink
    set worst ""
    set gap 0.0
    foreach sink $sinks {
      if {$worst eq "" || [lindex $sink 2] > $gap} {
        set worst $sink
        set gap [lindex $sink 2]
      }
    }
    lassign $worst inst_name pin_name
    set sink_inst [$block findInst $inst_name]
    if {$sink_inst eq "NULL" || [set sink [$sink_inst findITerm $pin_name]] eq "NULL"} {
      error "7_eco: antenna sink $inst_name/$pin_name not in the database"
    }
    lassign [$sink getAvgXY] found x y

    # Tied macro pin
    # A macro pin whose tie cell cannot stand near it joins the tie net of the
    # nearest pin on the same macro that holds the same constant. The long
    # wire then serves two gates, and the old tie cell and its diodes go.
    set driver [net_driver $net]
    if {[is_tie_output $driver] && [[$sink_inst getMaster] isBlock]} {
      set constant [[$driver getMTerm] getName]
      set sibling ""
      set best 0
      foreach other [$sink_inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getName] eq $net_name || [dict exists $by_net [$other_net getName]]} {
          continue
        }
        set other_driver [net_driver $other_net]
        if {![is_tie_output $other_driver] || [[$other_driver getMTerm] getName] ne $constant} {
          continue
        }
        lassign [$other getAvgXY] found other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$sibling eq "" || $distance < $best} {
          set sibling $other
          set best $distance
        }
      }
      if {$sibling ne ""} {
        # Every other sink of the net, an earlier joined pin among them, moves
        # with it, so that no tied pin is left floating.
        set sibling_net [$sibling getNet]
        set old_cells {}
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          $iterm disconnect
          if {$iterm eq $driver || [$cell getMaster] eq $diode_master} {
            lappend old_cells $cell
          } else {
            $iterm connect $sibling_net
          }
        }
        foreach cell $old_cells {
          set connected 0
          foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
              incr connected
            }
          }
          if {$connected == 0} {
            odb::dbInst_destroy $cell
          }
        }
        odb::dbNet_destroy $net
        dict set touched [$sibling_net getName] 1
        puts "ANTENNA $net_name: $inst_name/$pin_name joins [[$sibling getNet] getName]"
        incr antenna_edits
        continue
      }
    }

    # Diodes beside the worst sink
    set count [expr {int(ceil($gap / $diode_step)) + 1}]
    # A wire too long for the diodes is split by a buffer halfway along, and
    # the next round puts diodes on the halves where they still need them.
    if {$count > $diode_limit} {
      if {$driver eq "" || [is_tie_output $driver]} {
        puts "ANTENNA $net_name: $count diodes needed, more than $diode_limit, left open"
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      incr new_cells
      set split_net [odb::dbNet_create $block eco_antenna_split_$new_cells]
      $split_net setSigType SIGNAL
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
          $iterm disconnect
          $iterm connect $split_net
        }
      }
      set buffer [odb::dbInst_create $block $split_master eco_antenna_buffer_$new_cells]
      $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $split_net
      dict set placed [$buffer getName] 1
      dict set touched $net_name 1
      dict set touched [$split_net getName] 1
      puts [format "ANTENNA %s: %d diodes needed, buffer %s halfway to %s/%s" $net_name $count \
              [$buffer getName] $inst_name $pin_name]
      incr antenna_edits
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      incr new_cells
      set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$new_cells]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      dict set placed [$diode getName] 1
    }
    dict set touched $net_name 1
    puts [format "ANTENNA %s: %d diodes at %s/%s, ratio over limit by %.2f" $net_name $count $inst_name $pin_name $gap]
    incr antenna_edits
  }
  global_connect

  # Only the new diodes move in legalization
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_figure antenna_nets_rerouted_$round [dict size $touched]
  global_route -end_incremental
  route_details
  log_step "antenna round $round"
}
report_figure antenna_diodes_added $new_cells

# Macro inputs that the edits left without a net
set floating {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "7_eco: macro inputs left without a net: $floating"
}

save_stage 7_eco 1
log_step "saved"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
if {$needs_eco || $antenna_edits > 0} {
  extract_corners 7_eco
  log_step "extract_parasitics"
}
report_clock_figures
report_stage "7_eco"
set router_antennas [check_antennas]
report_figure router_antenna_violations $router_antennas
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

if {$routed && [drt::detailed_route_num_drvs] > 0} {
  error "7_eco: [drt::detailed_route_num_drvs] routing violations left"
}
if {[llength $violations] > 0} {
  error "7_eco: antenna violations left on [dict size $by_net] nets"
}
if {$router_antennas > 0} {
  error "7_eco: $router_antennas antenna violations left by the router's check"
}
