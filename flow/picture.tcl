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

# Cells and macros only: the grid, the rails and the taps would cover the logic
set options {}
foreach control {Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/met5
                 Layers/mcon Layers/via Layers/via2 Layers/via3 Layers/via4 Nets/Power Nets/Ground
                 Instances/Physical/Welltap} {
  lappend options -display_option [list $control false]
}
save_image -width 1400 {*}$options $image
puts "PICTURE $image"
