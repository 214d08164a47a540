# =============================================================================
# spares_picture.tcl : spare clusters highlighted over the placed layout
# =============================================================================

# Runs in the open layout viewer, which reads the DEF and not the database.
# Highlighting needs the viewer's window, so the script ends the session.
source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(DPM_PICTURE_STAGE)] ? $::env(DPM_PICTURE_STAGE) : "3_place"}]
set image $root_dir/doc/images/${block_name}_spares.png

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage.def

# Cells and macros only, with every spare in the first highlight colour
set hidden {Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/met5
            Layers/mcon Layers/via Layers/via2 Layers/via3 Layers/via4
            Nets/Power Nets/Ground Instances/Physical/Welltap}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set count [select -type Inst -name spare_* -highlight 0]
if {$count == 0} {
  error "spares_picture: no spare cells in $stage.def"
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set width [expr {[info exists ::env(DPM_PICTURE_WIDTH)] ? $::env(DPM_PICTURE_WIDTH) : 1400}]
save_image -area $area -width $width {*}$options $image
puts "PICTURE $image, $count spare cells highlighted"
exit
