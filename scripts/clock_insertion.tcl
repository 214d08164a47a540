# =============================================================================
# clock_insertion.tcl : clock arrival at listed pins, one corner
# =============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(DPM_INSERTION_DB)
set corner $::env(DPM_INSERTION_CORNER)
set pins_file $::env(DPM_INSERTION_PINS)

# One corner a session, as sign-off times them
set corners [list $corner]
set ::clock_tree_built 1
load_libraries
read_db $layout
read_constraints
read_spef -corner $corner [file rootname $layout].$corner.spef

# Late arrival at ss and early arrival at ff, of the rising clock edge
set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
set handle [open $pins_file]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {$pin eq ""} {
    error "clock_insertion: no pin $name"
  }
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  puts [format "ARRIVAL %s %s %.4f" $corner $name [get_property $pin $property]]
}
