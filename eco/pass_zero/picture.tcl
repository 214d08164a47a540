# =============================================================================
# picture.tcl : crop of the ECO layout around the used spares and new wires
# =============================================================================

# Runs in the open layout viewer, which reads the DEF and not the database
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set image $build_dir/eco_spares.png

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/6_final.def

proc read_names {path column} {
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    lappend names [lindex [regexp -all -inline {\S+} $line] $column]
  }
  close $handle
  return $names
}
set used_spares [read_names $build_dir/spares_used.txt 0]
set eco_nets    [read_names $build_dir/eco_nets.txt 0]

# Box around the used spares and every pin of the rewired nets, with a margin
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {15 * $dbu}]
set boxes {}
foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no spare $name in $build_dir/6_final.def"
  }
  lappend boxes [$inst getBBox]
}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name in $build_dir/6_final.def"
  }
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
               [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]

# Used spares and the rewired nets are highlighted over the placed cells
foreach name $used_spares {
  select -type Inst -name $name -highlight 0
}
foreach name $eco_nets {
  select -type Net -name $name -highlight 1
}
set hidden {Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/met5
            Layers/mcon Layers/via Layers/via2 Layers/via3 Layers/via4 Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -area $area -width 1000 {*}$options $image
puts "PICTURE $image area $area"
exit
