# =============================================================================
# congestion_map.tcl : routing congestion map of the placed layout, as a PNG
# =============================================================================
# Runs in the open layout viewer on the placed DEF. Its own global router
# routes the placed design on met1 to met4 and colours each gcell by its use
# of the tracks there, from blue (free) to red (full); the SRAMs show full.
# The router is not the flow's, so the map shows where demand lies, and the
# flow's global route log gives the overflow figures.
source [file join [file dirname [info script]] settings.tcl]

set image $build_dir/3_place_congestion.png

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/3_place.def

set_thread_count $threads
set_routing_layers -signal $signal_layer_min-$signal_layer_max
global_route -allow_congestion

set options {}
foreach control {Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/met5 Layers/mcon
                 Layers/via Layers/via2 Layers/via3 Layers/via4 Nets/Power Nets/Ground Instances/Physical/Welltap} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {{Heat Maps/Routing Congestion} true}
set width [expr {[info exists ::env(DPM_PICTURE_WIDTH)] ? $::env(DPM_PICTURE_WIDTH) : 900}]
save_image -width $width {*}$options $image
puts "PICTURE $image"
