# =============================================================================
# kdp_lowsnr.tcl : release 1.3 ECO, KDP skips low-SNR gates
# =============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $flow_dir/stage_report.tcl

set start_dir [file normalize $::env(DPM_ECO_START)]
set ::clock_tree_built 1
set_thread_count $threads
load_libraries
read_db $start_dir/6_final.odb
read_constraints
foreach corner $corners {
  read_spef -corner $corner $start_dir/6_final.$corner.spef
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set block [ord::get_db_block]
log_step "open"

proc fail {message} {
  error "kdp_lowsnr: $message"
}

# -----------------------------------------------------------------------------
# Registers by their RTL names
# -----------------------------------------------------------------------------
set register [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} base]} {
    dict set register $base $inst
  }
}

proc register_pin {name pin} {
  global register
  if {![dict exists $register $name]} {
    fail "no register $name"
  }
  set iterm [[dict get $register $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "register $name has no pin $pin"
  }
  return $iterm
}

proc register_output {name} {
  set net [[register_pin $name Q] getNet]
  if {$net eq "NULL"} {
    fail "register $name drives no net"
  }
  return $net
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------
set new_insts {}
set new_nets {}

proc add_cell {name master_name pins} {
  global block new_insts
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend new_insts $inst
  return $inst
}

proc add_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  lappend new_nets $net
  return $net
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set rewired_nets [dict create]
proc mark_rewired {args} {
  global rewired_nets
  foreach net $args {
    dict set rewired_nets [$net getName] 1
  }
}

# -----------------------------------------------------------------------------
# Range stage: low-SNR gates hold the unwrap
# -----------------------------------------------------------------------------
# The newest window entry and the previous phase load on accept. A gate with
# LOW_SNR that is not gate 0 must leave both as they are, which gives it a
# zero phase step, so their enables become accept & !(LOW_SNR & gate != 0).
set low_snr [register_output {u_range/input_side[0]}]
set gate_bits {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend gate_bits [register_output "u_range/input_gate\[$bit\]"]
}

set enable_pins [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  set iterm [register_pin "u_range/phidp_last\[$bit\]" DE]
  dict lappend enable_pins [[$iterm getNet] getName] $iterm
}
# Window entry 16, the newest, holds bits 320 to 339
set newest 320
for {set bit $newest} {$bit < $newest + 20} {incr bit} {
  set iterm [register_pin "u_range/window\[$bit\]" DE]
  dict lappend enable_pins [[$iterm getNet] getName] $iterm
}

# Each enable net must be the accept register through buffers alone
set accept_net [register_output u_range/accept]
foreach name [dict keys $enable_pins] {
  set net [$block findNet $name]
  while {$net ne $accept_net} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![string match "*buf*" [[$driver getMaster] getName]]} {
      fail "enable net $name is not a buffered accept"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# -----------------------------------------------------------------------------
# Tracker: LOW_SNR coasts like REPLACED
# -----------------------------------------------------------------------------
# Bits 2 and 0 of the tracker's word come from one two-way select of the two
# ray SRAMs' read registers each. Every logic load of bit 2 is the decision
# bit (the written word sets bit 2 itself), so all of them move to bit 2 | bit 0.
proc word_bit {bit} {
  set common ""
  foreach ray {r0 r1} {
    set insts {}
    foreach iterm [logic_loads [register_output "u_kdp/u_$ray.rdata\[$bit\]"]] {
      lappend insts [[$iterm getInst] getName]
    }
    if {$common eq ""} {
      set common $insts
    } else {
      set common [lmap name $common {expr {$name in $insts ? $name : [continue]}}]
    }
  }
  if {[llength $common] != 1} {
    fail "word bit $bit: [llength $common] common loads of the read registers"
  }
  set select [[ord::get_db_block] findInst [lindex $common 0]]
  set master [[$select getMaster] getName]
  if {[regexp {__(a22o|mux2)_} $master]} {
    set inverted 0
  } elseif {[regexp {__(a22oi|mux2i)_} $master]} {
    set inverted 1
  } else {
    fail "word bit $bit: select $master is not a two-way select"
  }
  foreach iterm [$select getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getNet] $inverted]
    }
  }
  fail "word bit $bit: select has no output"
}

lassign [word_bit 2] replaced_net replaced_inverted
lassign [word_bit 0] low_snr_word_net low_snr_inverted
set decision_loads [logic_loads $replaced_net]
if {[llength $decision_loads] != [llength [$replaced_net getITerms]] - 1} {
  fail "word bit 2 feeds a scan pin"
}

set range_pins [concat {*}[dict values $enable_pins]]
set tracker_pins $decision_loads

# Worst paths through the pins that the new cells will drive, at ss for
# setup and at ff for hold
proc report_through {label} {
  global range_pins tracker_pins
  foreach {part iterms} [list range $range_pins tracker $tracker_pins] {
    set pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
    foreach {delay corner} {max slow min fast} {
      puts "ECO PATHS $label $part $delay $corner"
      report_checks -through $pins -path_delay $delay -corner $corner -digits 3 -fields {fanout cap slew}
    }
  }
}
report_through "before"

# The incremental global route follows every edit from here on
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental
log_step "global_route start"

# -----------------------------------------------------------------------------
# Range stage edits
# -----------------------------------------------------------------------------
set gate_low  [add_net lowsnr_eco_gate_low]
set gate_high [add_net lowsnr_eco_gate_high]
set gate_any  [add_net lowsnr_eco_gate_any]
add_cell lowsnr_eco_gate_low_or sky130_fd_sc_hd__or4_1 \
  [list A [lindex $gate_bits 0] B [lindex $gate_bits 1] C [lindex $gate_bits 2] D [lindex $gate_bits 3] X $gate_low]
add_cell lowsnr_eco_gate_high_or sky130_fd_sc_hd__or4_1 \
  [list A [lindex $gate_bits 4] B [lindex $gate_bits 5] C [lindex $gate_bits 6] D [lindex $gate_bits 7] X $gate_high]
add_cell lowsnr_eco_gate_any_or sky130_fd_sc_hd__or3_4 \
  [list A $gate_low B $gate_high C [lindex $gate_bits 8] X $gate_any]
mark_rewired $low_snr {*}$gate_bits

# One gate serves at most ten enable pins, taken in order along the row, so
# that its slew stays within the limit. Each keeps the accept copy that fed
# its pins.
set group 0
dict for {name iterms} $enable_pins {
  set accept_copy [$block findNet $name]
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $iterms]
  set parts [expr {([llength $ordered] + 9) / 10}]
  set size [expr {([llength $ordered] + $parts - 1) / $parts}]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set pins [lrange $ordered $first [expr {$first + $size - 1}]]
    set keep [add_net lowsnr_eco_enable_$group]
    add_cell lowsnr_eco_enable_gate_$group sky130_fd_sc_hd__a21boi_4 \
      [list A1 $low_snr A2 $gate_any B1_N $accept_copy Y $keep]
    move_pins $pins $keep
    puts [format "ECO range enable group %d: %d pins from %s" $group [llength $pins] $name]
    incr group
  }
  mark_rewired $accept_copy
}

# -----------------------------------------------------------------------------
# Tracker edits
# -----------------------------------------------------------------------------
set decision [add_net lowsnr_eco_coast]
switch -- "$replaced_inverted$low_snr_inverted" {
  00 {
    add_cell lowsnr_eco_coast_gate sky130_fd_sc_hd__or2_2 [list A $replaced_net B $low_snr_word_net X $decision]
  }
  01 {
    add_cell lowsnr_eco_coast_gate sky130_fd_sc_hd__nand2b_2 [list A_N $replaced_net B $low_snr_word_net Y $decision]
  }
  10 {
    add_cell lowsnr_eco_coast_gate sky130_fd_sc_hd__and2b_2 [list A_N $low_snr_word_net B $replaced_net X $decision]
  }
  11 {
    add_cell lowsnr_eco_coast_gate sky130_fd_sc_hd__and2_2 [list A $replaced_net B $low_snr_word_net X $decision]
  }
}
move_pins $decision_loads $decision
mark_rewired $replaced_net $low_snr_word_net
puts [format "ECO tracker decision: %d loads from %s (inverted %d), bit 0 from %s (inverted %d)" \
        [llength $decision_loads] [$replaced_net getName] $replaced_inverted \
        [$low_snr_word_net getName] $low_snr_inverted]
report_figure eco_cells_added [llength $new_insts]
report_through "after edits, before routing"
log_step "netlist edits"

# -----------------------------------------------------------------------------
# Placement beside the loads
# -----------------------------------------------------------------------------
# Each new cell starts at the centre of the pins on its nets. Fill is taken out
# in a window around it, every other cell is locked, and the legalizer then
# moves only the new cells into the freed sites. Fill goes back afterwards.
set site_width  0.46
set row_height  2.72
set fill_window 12.0
set dbu [$block getDbUnitsPerMicron]
set removed_fill 0

foreach inst $new_insts {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [[$other getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set x [expr {$x_sum / $count}]
  set y [expr {$y_sum / $count}]
  set half [expr {round($fill_window * $dbu)}]
  set rows [expr {round(2 * $row_height * $dbu)}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $fill_cells} {
      continue
    }
    lassign [$other getLocation] fx fy
    if {abs($fx - $x) <= $half && abs($fy - $y) <= $rows} {
      odb::dbInst_destroy $other
      incr removed_fill
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "ECO place %s near %.1f %.1f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
report_figure eco_fill_removed $removed_fill

set status_before [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_insts} {
    continue
  }
  dict set status_before [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO placed %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      mark_rewired $net
    }
  }
}
global_connect
log_step "detailed_placement"

# -----------------------------------------------------------------------------
# Route the nets whose pins changed
# -----------------------------------------------------------------------------
set rerouted 0
foreach name [dict keys $rewired_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
report_figure eco_nets_rerouted $rerouted
global_route -end_incremental
log_step "global_route incremental"

detailed_route \
  -output_drc           $build_dir/6_final_drc.rpt \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer    $signal_layer_max \
  -verbose              1
set drc_markers [drt::detailed_route_num_drvs]
report_figure drc_markers $drc_markers
if {$drc_markers > 0} {
  fail "$drc_markers routing violations left"
}
log_step "detailed_route"

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The project's antenna check runs on the written DEF, in a session of its
# own, as in the timing ECO. Nets of this ECO are short, so a violation stops
# the script rather than being repaired here.
set antenna_def  $build_dir/6_final_antenna.def
set antenna_list $build_dir/6_final_antenna.txt
write_def $antenna_def
set ::env(DPM_ANTENNA_DEF) $antenna_def
set ::env(DPM_ANTENNA_LIST) $antenna_list
if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $root_dir/scripts/antenna_check.tcl \
              > $build_dir/6_final_antenna.log 2>@1}]} {
  fail "antenna check failed, see $build_dir/6_final_antenna.log"
}
set handle [open $antenna_list]
set violations [string trim [read $handle]]
close $handle
report_figure antenna_violations [llength [split $violations "\n"]]
if {$violations ne ""} {
  fail "antenna violations:\n$violations"
}
log_step "antenna check"

# -----------------------------------------------------------------------------
# Fill and final database
# -----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
log_step "filler_placement"

save_stage 6_final 1
set physical_only [concat $fill_cells $tap_master]
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_verilog -remove_cells $physical_only -include_pwr_gnd $build_dir/6_final_pg.v
log_step "saved"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
set design_name [$block getName]
write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
write_sdc $build_dir/$design_name.sdc
extract_corners 6_final typical
log_step "extract_parasitics"

foreach corner {slow typical fast} {
  set ::env(DPM_VIEW_CORNER) $corner
  exec [info nameofexecutable] -exit -no_splash $flow_dir/6_views.tcl >@ stdout 2>@ stderr
}
log_step "timing views"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_clock_figures
report_stage "6_final"
report_through "after"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
