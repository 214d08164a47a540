# =============================================================================
# picture.tcl : crop of the ECO layout around the new cells
# =============================================================================

# Runs in the open layout viewer, which reads the DEF and not the database
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set image $build_dir/eco_cells.png

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/6_final.def

# Box around the new cells with a margin
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
set box {}
foreach inst [$block getInsts] {
  if {![string match lowsnr_eco_* [$inst getName]]} {
    continue
  }
  set cell [$inst getBBox]
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                  [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
  }
}
if {$box eq ""} {
  error "picture: no ECO cell in $build_dir/6_final.def"
}
lassign $box x0 y0 x1 y1
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
               [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]

# The new cells and their own nets are highlighted over the placed cells
select -type Inst -name lowsnr_eco_* -highlight 0
select -type Net -name lowsnr_eco_* -highlight 1
set hidden {Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/met5
            Layers/mcon Layers/via Layers/via2 Layers/via3 Layers/via4 Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -area $area -width 900 {*}$options $image
puts "PICTURE $image area $area"
exit
