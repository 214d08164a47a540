# =============================================================================
# antenna_check.tcl : antenna violations of a routed DEF
# =============================================================================

proc fail {message} {
  puts "ANTENNA FAIL $message"
  exit 1
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

if {[catch {

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
foreach name {DPM_ANTENNA_DEF DPM_ANTENNA_LIST PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set def_file  [file normalize $::env(DPM_ANTENNA_DEF)]
set list_file [file normalize $::env(DPM_ANTENNA_LIST)]
set work_dir  [file dirname $list_file]
set report    [file rootname $list_file].rpt
if {[info exists ::env(DPM_CELLS)]} {
  set cells_dir [file normalize $::env(DPM_CELLS)]
} else {
  set cells_dir [file normalize [file join [file dirname [info script]] .. build cells]]
}

set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cells_dir/sky130_fd_sc_hd.lef
set sram_lef $cells_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef
foreach path [list $tech_lef $cell_lef $sram_lef $def_file] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $work_dir
file delete -force $list_file $report

# -----------------------------------------------------------------------------
# Cell LEF without diode gate area
# -----------------------------------------------------------------------------
# The kit's LEF gives the DIODE pin of diode_2 a gate area as large as its
# diffusion. That gate area is dropped from a run-time copy, because it halves
# the ratio of every net that carries a diode and hides real violations.
set macro ""
set dropped 0
set lines {}
foreach line [split [read_text $cell_lef] "\n"] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    set macro $name
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
    set macro ""
  }
  if {[string match "sky130_fd_sc_hd__diode_*" $macro] && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
    incr dropped
    continue
  }
  lappend lines $line
}
if {$dropped == 0} {
  fail "no diode gate area found in $cell_lef"
}
set antenna_lef $work_dir/antenna_cells.lef
set handle [open $antenna_lef w]
puts -nonewline $handle [join $lines "\n"]
close $handle

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $antenna_lef
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $def_file"
}
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  fail "$def_file has no routed net"
}

set net_count [check_antennas -report_file $report]
if {![string is integer -strict $net_count]} {
  fail "check_antennas returned '$net_count'"
}
if {![file exists $report]} {
  fail "no report written"
}

# -----------------------------------------------------------------------------
# Report parsing
# -----------------------------------------------------------------------------
# One line per violated rule: net, sink instance, sink pin, layer, ratio, limit
set violations {}
set nets {}
set net ""
set inst ""
set pin ""
set layer ""
set ratio ""
set number {(-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)}
set line_number 0
foreach line [split [read_text $report] "\n"] {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Net:\s+(\S+)\s*$} $line -> net]} {
    set inst ""
    set layer ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)\s*$} $line -> sink master]} {
    set slash [string last / $sink]
    if {$slash < 1} {
      fail "report line $line_number: no pin in '$sink'"
    }
    set inst [string range $sink 0 [expr {$slash - 1}]]
    set pin  [string range $sink [expr {$slash + 1}] end]
    set layer ""
  } elseif {[regexp {^\s+Layer:\s+(\S+)\s*$} $line -> layer]} {
    set ratio ""
  } elseif {[regexp "^\\s+(?:Partial|Cumulative) area ratio:\\s+$number\\s*\$" $line -> value]} {
    set ratio $value
  } elseif {[regexp "^\\s+Required ratio:\\s+$number\\s+\\(\[A-Za-z ]+\\)(\\s+\\(VIOLATED\\))?\\s*\$" $line -> limit violated]} {
    if {$violated eq ""} {
      continue
    }
    if {$net eq "" || $inst eq "" || $layer eq "" || $ratio eq ""} {
      fail "report line $line_number: violation outside a net, pin and layer"
    }
    lappend violations [list $net $inst $pin $layer $ratio $limit]
    dict set nets $net 1
  } else {
    fail "report line $line_number not understood: $line"
  }
}

if {[dict size $nets] != $net_count} {
  fail "check_antennas counted $net_count nets, the report holds [dict size $nets]"
}

set handle [open $list_file w]
foreach violation $violations {
  puts $handle $violation
}
close $handle

foreach violation $violations {
  puts "VIOLATION $violation"
}
puts "ANTENNA nets $net_count pins [llength $violations] list $list_file"

} message]} {
  fail $message
}
exit 0
