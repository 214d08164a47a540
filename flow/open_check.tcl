# =============================================================================
# open_check.tcl : load a layout or netlist for the own checks
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl

# -----------------------------------------------------------------------------
# Input
# -----------------------------------------------------------------------------
# DPM_CHECK_INPUT names an .odb, a .def or a one-module netlist (.v); the
# default is the final database of the build folder.
proc open_check_input {} {
  global build_dir tech_lef cell_lef sram_lef threads
  if {[info exists ::env(DPM_CHECK_INPUT)]} {
    set input [file normalize $::env(DPM_CHECK_INPUT)]
  } else {
    set input $build_dir/6_final.odb
  }
  if {![file readable $input]} {
    error "missing input $input"
  }

  set_thread_count $threads
  load_libraries
  switch -- [file extension $input] {
    .odb {
      read_db $input
    }
    .def {
      read_lef $tech_lef
      read_lef $cell_lef
      read_lef $sram_lef
      read_def $input
    }
    .v {
      read_lef $tech_lef
      read_lef $cell_lef
      read_lef $sram_lef
      read_verilog $input
      set handle [open $input]
      set text [read $handle]
      close $handle
      set modules [regexp -all -inline {\nmodule\s+(\w+)} "\n$text"]
      if {[llength $modules] != 2} {
        error "$input must hold exactly one module"
      }
      link_design [lindex $modules 1]
    }
    default {
      error "unknown input kind $input"
    }
  }
  puts "CHECK input $input"
  return $input
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc is_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# Every check body runs under run_check. An error of any kind is a failure,
# so a check that cannot run never passes.
proc run_check {name body} {
  if {[catch {uplevel #0 $body} result]} {
    puts "CHECK $name FAIL cannot run: $result"
    exit 1
  }
  if {$result ne "pass"} {
    puts "CHECK $name FAIL"
    exit 1
  }
  puts "CHECK $name PASS"
  exit 0
}
