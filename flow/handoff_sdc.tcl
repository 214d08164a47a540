# =============================================================================
# handoff_sdc.tcl : self-contained constraints of one mode
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl

set mode     $::env(DPM_HANDOFF_MODE)
# Functional constraints are the grade's file, which sources the common body;
# shift constraints are shared by every grade
if {$mode eq "func"} {
  set sdc_file $::env(DPM_SDC)
} else {
  set sdc_file $root_dir/constraints/dpm_$mode.sdc
}
set out_file $::env(DPM_HANDOFF_OUT)
set corners  {slow typical fast}

set ::clock_tree_built 1
open_stage 6_final
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.$corner.spef
}

# Rising-edge arrival at a pin, midway between early and late
proc mid_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no rising clock arrival at [get_full_name $pin] at $corner"
}

# -----------------------------------------------------------------------------
# Reference registers of the port budgets
# -----------------------------------------------------------------------------
# The grade's file with the common body that it sources spliced in
proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}
set text ""
foreach line [split [read_text $sdc_file] "\n"] {
  if {[regexp {^\s*source .*dpm_func_body\.sdc} $line]} {
    # The body's banner is left out
    set body [read_text [file join [file dirname $sdc_file] dpm_func_body.sdc]]
    regsub {^(#[^\n]*\n)+\n} $body "" body
    append text $body
  } else {
    append text $line "\n"
  }
}

set budget_clocks [lsort -unique [regexp -all -inline -- {at_mean_arrival \w+} $text]]
if {[llength $budget_clocks] == 0} {
  error "$sdc_file sets no port budget from the clock arrival"
}

set header {}
foreach {- clock} [join $budget_clocks] {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    error "no reference register for $clock"
  }
  set pin [lindex $reference $at+1]
  set reference_pin($clock) [get_full_name $pin]
  lappend header [format "#   %-11s %s" $clock $reference_pin($clock)]
  foreach corner $corners {
    lappend header [format "#   %-11s %-8s register mean %6.3f ns, reference %6.3f ns" \
                      "" $corner [mean_clock_arrival $clock $corner] [mid_arrival $pin $corner]]
  }
}

# -----------------------------------------------------------------------------
# Resolved copy
# -----------------------------------------------------------------------------
set numbers [interp create -safe]
set lines {}
set outside ""
set propagated 0
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^\s*source\s} $line]} {
    continue
  }
  # A bound derived from the period is written as the number it comes to
  if {[regexp {^set (\w+)\s+\S} $line -> name] && ![regexp {get_|all_} $line]
      && ![catch {$numbers eval $line} value] && [string is double -strict $value]} {
    set line "set $name $value"
  }
  if {[regexp {^\s*if \{\[info exists ::clock_tree_built\]} $line]} {
    set propagated 1
    continue
  }
  if {$propagated} {
    if {[regexp {^\s*\}\s*$} $line]} {
      set propagated 0
    } else {
      lappend lines [string trim $line]
    }
    continue
  }
  if {[regexp {^\s*#\s*Clock tree built} $line]} {
    continue
  }
  if {[regexp {^set outside \[at_mean_arrival (\w+)\]$} $line -> clock]} {
    set outside "-clock $clock -reference_pin \[get_pins \{$reference_pin($clock)\}\]"
    continue
  }
  if {[string first {{*}$outside} $line] >= 0} {
    if {$outside eq ""} {
      error "port budget before its clock in $sdc_file: $line"
    }
    regsub {\s*\{\*\}\$outside} $line " $outside" line
  }
  lappend lines $line
}

set banner [lrange $lines 0 2]

set handle [open $out_file w]
puts $handle [join $banner "\n"]
puts $handle "# Written by flow/handoff_sdc.tcl from [file tail $sdc_file] and the final"
puts $handle "# database, with every clock propagated. It sources no file."
puts $handle "#"
puts $handle "# Port delays count from the clock arrival at one register near the mean"
puts $handle "# arrival of its clock's registers. The latency that the budgets assume, and"
puts $handle "# the mean over the registers, at each corner with its extracted parasitics:"
puts $handle "#"
puts $handle [join $header "\n"]
puts $handle [join [lrange $lines 3 end] "\n"]
close $handle
puts "handoff_sdc: $out_file"
