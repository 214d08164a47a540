# =============================================================================
# picture.tcl : small PNG of a layout stage for the README
# =============================================================================

# Runs in the open layout viewer, which reads the DEF and not the database
source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(DPM_PICTURE_STAGE)] ? $::env(DPM_PICTURE_STAGE) : "3_place"}]
set image $build_dir/$stage.png

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage.def

# Cells and macros only: the grid, the rails and the taps would cover the logic.
# A routed stage keeps its signal wires on met2 to met4.
set hidden {Layers/li1 Layers/met1 Layers/met5 Layers/mcon Layers/via Layers/via4
            Nets/Power Nets/Ground Instances/Physical/Welltap}
if {![info exists ::env(DPM_PICTURE_WIRES)]} {
  lappend hidden Layers/met2 Layers/met3 Layers/met4 Layers/via2 Layers/via3
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(DPM_PICTURE_WIDTH)] ? $::env(DPM_PICTURE_WIDTH) : 1400}]
save_image -width $width {*}$options $image
puts "PICTURE $image"
