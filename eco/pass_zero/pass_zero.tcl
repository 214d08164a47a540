# =============================================================================
# pass_zero.tcl : release 2.1 metal-only ECO, pass_count 0 read as one pass
# =============================================================================
# Rewires release 2.0's spare cells in its final database. No cell is added,
# removed, resized or moved, fill and taps stay, and only the nets whose pins
# change are routed again.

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
set dbu [$block getDbUnitsPerMicron]
log_step "open"

proc fail {message} {
  error "pass_zero: $message"
}

# -----------------------------------------------------------------------------
# Netlist helpers
# -----------------------------------------------------------------------------
set register [dict create]
foreach inst [$block getInsts] {
  if {[regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} base]} {
    dict set register $base $inst
  }
}

proc register_inst {name} {
  global register
  if {![dict exists $register $name]} {
    fail "no register $name"
  }
  return [dict get $register $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc logic_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc master_of {inst} {
  return [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
}

# Back through buffers from a net to the first logic gate
proc unbuffered {net} {
  while {1} {
    set out [driver $net]
    if {$out eq "" || ![regexp {^(buf|clkbuf)_} [master_of [$out getInst]]]} {
      return $net
    }
    set net [pin_net [$out getInst] A]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Descriptor's pass count and its in_data bits
# -----------------------------------------------------------------------------
# Each pass_count register loads in_data[32 + k] under the synchronous reset,
# so the inputs of its D gate are that bit and a reset term.
set count_nets {}
set data_sets {}
for {set k 0} {$k < 3} {incr k} {
  set count_reg [register_inst "u_seq/pass_count\[$k\]"]
  lappend count_nets [pin_net $count_reg Q]
  set d_net [unbuffered [pin_net $count_reg D]]
  set d_gate [[driver $d_net] getInst]
  lappend data_sets [lmap iterm [logic_inputs $d_gate] {$iterm getNet}]
}

# -----------------------------------------------------------------------------
# Range check: trace back from field_bad
# -----------------------------------------------------------------------------
# The zero-count term is a three-input gate on in_data[32] to in_data[34]
# inside field_bad's fan-in. Registers end the trace.
set field_reg [register_inst u_seq/field_bad]
set queue [list [pin_net $field_reg D]]
set visited [dict create]
set zero_gate ""
set seven_gate ""
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set out [driver $net]
  if {$out eq ""} {
    continue
  }
  set inst [$out getInst]
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  set inputs [lmap iterm [logic_inputs $inst] {$iterm getNet}]
  if {[llength $inputs] == 3} {
    set matched 1
    foreach data_set $data_sets {
      set hit 0
      foreach input $inputs {
        if {$input in $data_set} {
          set hit 1
        }
      }
      set matched [expr {$matched && $hit}]
    }
    if {$matched} {
      switch -regexp -- [master_of $inst] {
        {^(nor3|or3)_} { lappend zero_gate $inst }
        {^(and3|nand3)_} { lappend seven_gate $inst }
        default { fail "range check: [$inst getName] ([master_of $inst]) reads the three bits" }
      }
      continue
    }
  }
  lappend queue {*}$inputs
}
if {[llength $zero_gate] != 1 || [llength $seven_gate] != 1} {
  fail "range check: [llength $zero_gate] zero-count and [llength $seven_gate] count-7 gates found"
}
set data_nets [lmap iterm [logic_inputs $zero_gate] {$iterm getNet}]

# The term is 1 at a zero count for nor3 and 0 for or3. Tied to its value at
# any other count, it drops out of the check.
set zero_net ""
foreach iterm [$zero_gate getITerms] {
  if {[$iterm isOutputSignal]} {
    set zero_net [$iterm getNet]
  }
}
set zero_loads {}
foreach iterm [$zero_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend zero_loads $iterm
  }
}
if {[llength $zero_loads] != 1} {
  fail "range check: the zero-count term [$zero_net getName] has [llength $zero_loads] loads"
}
set range_pin [lindex $zero_loads 0]
set range_gate [$range_pin getInst]
set tie_value [expr {[string match or3_* [master_of $zero_gate]] ? 1 : 0}]
puts [format "ECO range check: zero-count term %s (%s) on %s into %s/%s (%s), count-7 term %s (%s), tie to %d" \
        [$zero_net getName] [master_of $zero_gate] [join [lmap net $data_nets {$net getName}] ", "] \
        [$range_gate getName] [[$range_pin getMTerm] getName] [master_of $range_gate] \
        [$seven_gate getName] [master_of $seven_gate] $tie_value]

# -----------------------------------------------------------------------------
# Ray descriptors: trace back from their pass_count[0] registers
# -----------------------------------------------------------------------------
# A ray register whose D gate reads the descriptor's pass_count[0] holds the
# ray's pass_count[0]; that gate also takes the reset term, which stays.
set count0 [lindex $count_nets 0]
set ray_regs {}
set ray_pins [dict create]
dict for {name inst} $register {
  if {![string match {u_seq/g_ray\[*\].value\[*\]} $name]} {
    continue
  }
  set d_gate [[driver [unbuffered [pin_net $inst D]]] getInst]
  foreach iterm [logic_inputs $d_gate] {
    if {[$iterm getNet] eq $count0} {
      lappend ray_regs $inst
      dict set ray_pins [$d_gate getName]/[[$iterm getMTerm] getName] $iterm
    }
  }
}
if {[llength $ray_regs] != 2} {
  fail "ray descriptors: [llength $ray_regs] registers load pass_count\[0\]"
}
set ray_names [lsort [lmap inst $ray_regs {string map {\\ {}} [$inst getName]}]]
set bits [lsort -unique [lmap name $ray_names {regexp -inline {value\[[0-9]+\]} $name}]]
if {[llength $bits] != 1 || ![string match {*g_ray\[0\]*} [lindex $ray_names 0]] || ![string match {*g_ray\[1\]*} [lindex $ray_names 1]]} {
  fail "ray descriptors: $ray_names are not one bit of both copies"
}

# Every load of the gates to be rewired must be one of the two registers
dict for {name iterm} $ray_pins {
  set gate [$iterm getInst]
  if {![regexp {^(and2|nor2b|and2b)_} [master_of $gate]]} {
    fail "ray descriptors: $name is a [master_of $gate], not a two-input gate with the reset"
  }
  foreach out [$gate getITerms] {
    if {![$out isOutputSignal]} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ni $ray_regs} {
        fail "ray descriptors: $name also feeds [[$load getInst] getName]"
      }
    }
  }
}
puts [format "ECO ray descriptors: %s at %s, loaded through %s" \
        [join $ray_names ", "] [lindex $bits 0] [join [dict keys $ray_pins] ", "]]

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------
# Free spares by name pattern; a gate spare is free while its output is open
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z]+)(_[01])?$} [$inst getName] -> cluster kind]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $cluster [list $kind $inst]
  }
}

proc nearest_cluster {x y kinds} {
  global spares
  set best ""
  set best_distance ""
  dict for {cluster members} $spares {
    set found {}
    foreach kind $kinds {
      foreach member $members {
        lassign $member member_kind inst
        if {$member_kind eq $kind && $inst ni $found} {
          lappend found $inst
          break
        }
      }
    }
    if {[llength $found] != [llength $kinds]} {
      continue
    }
    lassign [location [lindex $found 0]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $cluster $found]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no cluster holds free spares of kinds $kinds"
  }
  return $best
}

# Mean place of the gates that the new logic joins
set x_sum 0
set y_sum 0
set places [concat [lmap net $count_nets {[driver $net] getInst}] [lmap iterm [dict values $ray_pins] {$iterm getInst}]]
foreach inst $places {
  lassign [location $inst] x y
  incr x_sum $x
  incr y_sum $y
}
set ray_x [expr {$x_sum / [llength $places]}]
set ray_y [expr {$y_sum / [llength $places]}]
lassign [nearest_cluster $ray_x $ray_y {nor or}] ray_cluster ray_spares
lassign $ray_spares nor_spare or_spare

lassign [location $range_gate] range_x range_y
set tie_cluster ""
set tie_distance ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_tie_([0-9]+)$} [$inst getName] -> cluster]} {
    lassign [location $inst] x y
    set distance [expr {abs($x - $range_x) + abs($y - $range_y)}]
    if {$tie_cluster eq "" || $distance < $tie_distance} {
      set tie_cluster $cluster
      set tie_distance $distance
    }
  }
}
set tie_inst [$block findInst spare_tie_$tie_cluster]
set ray_tie_net [$block findNet spare_tie_${ray_cluster}_low]
if {$ray_tie_net eq "NULL"} {
  fail "no tie net spare_tie_${ray_cluster}_low"
}

# -----------------------------------------------------------------------------
# Timing before the change, with release 2.0's parasitics
# -----------------------------------------------------------------------------
set range_out ""
foreach iterm [$range_gate getITerms] {
  if {[$iterm isOutputSignal]} {
    set range_out [sta::db_to_sta_pin $iterm]
  }
}
set ray_d_pins [lmap inst $ray_regs {sta::db_to_sta_pin [$inst findITerm D]}]

proc report_eco_paths {label} {
  global range_out ray_d_pins
  foreach {part option pins} [list range -through [list $range_out] ray -to $ray_d_pins] {
    foreach {delay corner} {max slow min fast} {
      set path [lindex [find_timing_paths $option $pins -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        fail "no $delay path for $part at $corner"
      }
      puts [format "ECO SLACK %-6s %-5s %-3s %-4s %8s ns  %s -> %s" $label $part $delay $corner \
              [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks $option $pins -path_delay $delay -corner $corner -digits 3 -fields {fanout cap slew}
    }
  }
}
report_eco_paths before
log_step "timing before"

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental
log_step "global_route start"

set touched [dict create]
proc touch {args} {
  global touched
  foreach net $args {
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}

proc rewire {iterm net} {
  touch [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# Protection comes off only the spares, tie cell and tie nets that change
foreach inst [list $nor_spare $or_spare $tie_inst] {
  $inst setDoNotTouch 0
}
$ray_tie_net setDoNotTouch 0

# Ray descriptors: bit 0 loads pass_count[0] | ~(pass_count[1] | pass_count[2])
set zero_upper [odb::dbNet_create $block eco_pass_zero_upper]
set count_mapped [odb::dbNet_create $block eco_pass_zero_bit0]
lassign $count_nets count0 count1 count2
rewire [$nor_spare findITerm A] $count1
rewire [$nor_spare findITerm B] $count2
[$nor_spare findITerm Y] connect $zero_upper
rewire [$or_spare findITerm A] $count0
rewire [$or_spare findITerm B] $zero_upper
[$or_spare findITerm X] connect $count_mapped
touch $zero_upper $count_mapped
dict for {name iterm} $ray_pins {
  rewire $iterm $count_mapped
}

# Range check: the zero-count term's input is tied off
if {$tie_value == 0} {
  set tie_net [$block findNet spare_tie_${tie_cluster}_low]
  set tie_pin LO
} else {
  set tie_net [$block findNet spare_tie_${tie_cluster}_high]
  if {$tie_net eq "NULL"} {
    set tie_net [odb::dbNet_create $block spare_tie_${tie_cluster}_high]
    $tie_net setSigType SIGNAL
    [$tie_inst findITerm HI] connect $tie_net
  }
  set tie_pin HI
}
$tie_net setDoNotTouch 0
rewire $range_pin $tie_net

# Protection goes back on, so that the next change finds it
foreach inst [list $nor_spare $or_spare $tie_inst] {
  $inst setDoNotTouch 1
}
foreach net [list $ray_tie_net $tie_net] {
  $net setDoNotTouch 1
}

# Used spares, for the floorplan check and the notes
set used_handle [open $build_dir/spares_used.txt w]
puts $used_handle "# instance master x_um y_um pins"
foreach {inst pins} [list $nor_spare A,B,Y $or_spare A,B,X $tie_inst $tie_pin] {
  lassign [$inst getLocation] x y
  set line [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pins]
  puts $used_handle $line
  puts "ECO spare $line"
}
close $used_handle
puts [format "ECO ray cluster %s, %.1f um from the joined gates; tie cluster %s, %.1f um from %s" \
        $ray_cluster [expr {double(abs([lindex [location $or_spare] 0] - $ray_x) + abs([lindex [location $or_spare] 1] - $ray_y)) / $dbu}] \
        $tie_cluster [expr {double($tie_distance) / $dbu}] [$range_gate getName]]
log_step "netlist edits"

# -----------------------------------------------------------------------------
# Route the nets whose pins changed
# -----------------------------------------------------------------------------
set rerouted 0
set nets_handle [open $build_dir/eco_nets.txt w]
puts $nets_handle [join [dict keys $touched] "\n"]
close $nets_handle
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO reroute $name"
  incr rerouted
}
report_figure eco_nets_rerouted $rerouted
global_route -end_incremental -congestion_report_file $build_dir/6_final_congestion.rpt
report_figure global_route_overflow [congestion_overflow $build_dir/6_final_congestion.rpt]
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
# No diode may be added. The project's check runs on the written DEF in a
# session of its own, as in the flow's ECO stage.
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
report_figure antenna_violations [expr {$violations eq "" ? 0 : [llength [split $violations "\n"]]}]
if {$violations ne ""} {
  fail "antenna violations:\n$violations"
}
log_step "antenna check"

# -----------------------------------------------------------------------------
# Final database and views
# -----------------------------------------------------------------------------
save_stage 6_final 1
set physical_only [concat $fill_cells $tap_master]
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_verilog -remove_cells $physical_only -include_pwr_gnd $build_dir/6_final_pg.v
log_step "saved"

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
# Results, with the new wires extracted
# -----------------------------------------------------------------------------
report_eco_paths after
report_clock_figures
report_stage "6_final"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
