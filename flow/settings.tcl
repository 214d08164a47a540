# =============================================================================
# settings.tcl : libraries, corners and layers of the layout stages
# =============================================================================

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------
set flow_dir  [file normalize [file dirname [info script]]]
set root_dir  [file dirname $flow_dir]
set build_dir [file normalize $::env(DPM_BUILD)]
set threads   $::env(DPM_THREADS)

if {[info exists ::env(DPM_CELLS)]} {
  set cells_dir [file normalize $::env(DPM_CELLS)]
} else {
  set cells_dir $root_dir/build/cells
}
if {[info exists ::env(DPM_SDC)]} {
  set sdc_file [file normalize $::env(DPM_SDC)]
} else {
  set sdc_file $root_dir/constraints/dpm_func.sdc
}

set pdk_ref  $::env(PDK_ROOT)/sky130A/libs.ref
set rcx_dir  $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# Cell LEF and Liberty are the restricted copies. The SRAM has a typical view
# only, and its run-time copy has no 0.04 ns input transition limit, so the
# same file serves both corners.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set tech_lef    $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef    $cells_dir/sky130_fd_sc_hd.lef
set sram_lef    $cells_dir/$sram_master.lef
set sram_lib    $cells_dir/${sram_master}_TT_1p8V_25C.lib

set corners {slow fast}
set corner_lib(slow) $cells_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) $cells_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_rcx(slow) $rcx_dir/rules.openrcx.sky130A.max.calibre
set corner_rcx(fast) $rcx_dir/rules.openrcx.sky130A.min.calibre

foreach view [list $tech_lef $cell_lef $sram_lef $sram_lib $corner_lib(slow) $corner_lib(fast) $cells_dir/cells.txt \
                $corner_rcx(slow) $corner_rcx(fast)] {
  if {![file readable $view]} {
    error "missing view $view"
  }
}

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------
# dpm, the released 4-lane block, dpm8, the 8-lane derivative, or dpm_89mhz,
# the 4-lane block's faster speed grade. All take
# the pins of the released 4-lane block, as its floorplan placed them for
# releases 1.0 and 1.1, from a generated list, so that either block drops
# into the same slot. The floorplan's own pin placement follows the netlist,
# and the gated SRAM clocks of release 1.2 moved it, so it no longer serves
# the 4-lane block either.
if {[info exists ::env(DPM_BLOCK)]} {
  set block_name $::env(DPM_BLOCK)
} else {
  set block_name dpm
}
if {$block_name in {dpm dpm8 dpm_89mhz}} {
  set pin_placement $flow_dir/pins_dpm.tcl
} else {
  error "unknown block $block_name"
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
set site_name     unithd
set tap_master    sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance  14
set tie_cell      sky130_fd_sc_hd__conb_1

# Hold cells are the delay cells that the approved list keeps
set hold_cells {}
set list_handle [open $cells_dir/cells.txt]
foreach cell [split [read $list_handle] "\n"] {
  if {[regexp {^sky130_fd_sc_hd__(dly|clkdly)} $cell]} {
    lappend hold_cells $cell
  }
}
close $list_handle
if {[llength $hold_cells] == 0} {
  error "no delay cell on the approved list"
}
set fill_cells    {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Power-domain and probe cells stay in the views but are never picked by repair
set dont_use_cells {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__decap* sky130_fd_sc_hd__diode*}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set signal_layer_min met1
set signal_layer_max met4
set clock_layer_min  met3
set pin_layer_hor    met3
set pin_layer_ver    met2
set power_nets       {VDD VSS}

# -----------------------------------------------------------------------------
# Floorplan targets
# -----------------------------------------------------------------------------
set target_util      0.48
set die_aspect       1.5
set keepout          30.0
set pair_street      40.0
set middle_street    100.0
set ray_strip_min    80.0
set sram_edge_pitch  6.9
set sram_edge_offset 0.8

# Outline frozen with the RTL, from the derivation at 48% on that netlist
set frozen_die       {0.00 0.00 3260.02 2173.28}
set frozen_core      {4.60 5.44 3255.42 2167.84}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# The grid takes the fewest columns and rows at most this far apart, 10 x 7
# points of 325 x 309 um over the core. No open row site then lies more than
# 224 um from a grid point, and the rest of the 250 um reach allows for the
# move of each cluster to the nearest free sites.
set spare_pitch          340.0
set spare_reach          250.0
set spare_pin_clearance  20.0

# -----------------------------------------------------------------------------
# Placement and repair
# -----------------------------------------------------------------------------
# The logic fills a seventh of the channel, so this sets how tightly it packs.
# A trial global route overflowed the same five gcell edges at 0.60 and 0.50,
# and 0.50 left the datapath 0.3 ns more setup slack.
set place_density    0.50
set hold_margin      0.15
set slew_margin      20
set cap_margin       20
set scan_chains      8

# Setup repair margin of each stage, in ns. The faster grade repairs to its
# +0.40 ns goal plus what the stage's own figure lost to sign-off on the worst
# endpoints of release 3.0's layout. The base grades keep release 3.0's
# margins, since they sign off with 0.7 ns or more.
array set setup_margins {
  dpm       {place 0.00 tree 0.00 route 0.00 eco 0.05}
  dpm8      {place 0.00 tree 0.00 route 0.00 eco 0.05}
  dpm_89mhz {place 1.54 tree 1.32 route 1.23 eco 0.46}
}
set setup_margin $setup_margins($block_name)

# -----------------------------------------------------------------------------
# Procedures shared by the stages
# -----------------------------------------------------------------------------
# Wire estimates per layer: resistance of a minimum-width wire and the
# capacitance at one free track on each side, read from the extraction rules.
proc layer_rc_from_rules {rules_file layer_index spacing} {
  set handle [open $rules_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set resistance ""
  set capacitance ""
  set table ""
  set best 1e9
  foreach line $lines {
    if {[regexp {^Metal (\d+) (RESOVER|OVER) 0$} $line -> index kind]} {
      set table [expr {$index == $layer_index ? $kind : ""}]
      continue
    }
    if {$table eq "" || [llength $line] != 4 || ![string is double [lindex $line 0]]} {
      continue
    }
    lassign $line distance coupling fringe value
    if {$table eq "RESOVER" && $resistance eq ""} {
      set resistance $value
    } elseif {$table eq "OVER" && abs($distance - $spacing) < $best} {
      set best [expr {abs($distance - $spacing)}]
      set capacitance [expr {2.0 * $coupling + $fringe}]
    }
  }
  if {$resistance eq "" || $capacitance eq ""} {
    error "no RC for layer $layer_index in $rules_file"
  }
  return [list $resistance $capacitance]
}

proc load_libraries {} {
  global corners corner_lib sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $corner_lib($corner)
    read_liberty -corner $corner $sram_lib
  }
}

proc set_layer_parasitics {} {
  global corners corner_rcx
  # Index in the rules counts li1 as 1; pitch and width of each routing layer
  set layer_data {
    li1  1 0.46 0.17
    met1 2 0.34 0.14
    met2 3 0.46 0.14
    met3 4 0.68 0.30
    met4 5 0.92 0.30
    met5 6 3.40 1.60
  }
  foreach corner $corners {
    foreach {layer index pitch width} $layer_data {
      set spacing [expr {2.0 * $pitch - $width}]
      lassign [layer_rc_from_rules $corner_rcx($corner) $index $spacing] resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -corner $corner -signal -layers {met1 met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
}

proc read_constraints {} {
  global sdc_file dont_use_cells
  read_sdc $sdc_file
  set_dont_use $dont_use_cells
  set_layer_parasitics
}

proc open_stage {previous} {
  global build_dir threads
  set_thread_count $threads
  load_libraries
  read_db $build_dir/$previous.odb
  read_constraints
}

# Every stage leaves a netlist, so the cell list can be audited at each one
proc save_stage {stage {with_def 0}} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_verilog $build_dir/$stage.v
  if {$with_def} {
    write_def $build_dir/$stage.def
  }
}

# Hold is padded with the approved delay cells only
proc repair_hold {margin} {
  global hold_cells dont_use_cells
  set buffers {}
  foreach cell [get_lib_cells {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__bufbuf_* sky130_fd_sc_hd__dly* sky130_fd_sc_hd__clkdly*}] {
    if {[lsearch -exact $hold_cells [get_name $cell]] < 0} {
      lappend buffers $cell
    }
  }
  set_dont_use $buffers
  repair_timing -hold -hold_margin $margin
  unset_dont_use $buffers
  set_dont_use $dont_use_cells
}

# Worst setup and hold slack and setup TNS of one corner, in ns
proc corner_slack {corner} {
  set scene [sta::find_scene $corner]
  return [list [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
               [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
               [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}

proc report_corner_timing {label} {
  global corners
  foreach corner $corners {
    lassign [corner_slack $corner] setup_wns setup_tns hold_wns
    puts [format "TIMING %-10s %-4s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f" \
            $label $corner $setup_wns $setup_tns $hold_wns]
  }
}

# Seconds since the stage began, printed with a label
set stage_start [clock milliseconds]
proc log_step {label} {
  global stage_start
  puts [format "STEP %-28s %8.1f s" $label [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}
