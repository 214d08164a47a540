# =============================================================================
# release21_picture.tcl : used spares and rewired nets of release 2.1
# =============================================================================

# Runs in the open layout viewer on an ECO database that make release21
# rebuilt, with the lists that the ECO script wrote beside it. Writes an
# overview and one close view of each group of used spares into
# DPM_PICTURE_DIR, which make then tiles into one picture.
source [file join [file dirname [info script]] settings.tcl]

set picture_dir [file normalize $::env(DPM_PICTURE_DIR)]
file mkdir $picture_dir
foreach old [glob -nocomplain -directory $picture_dir *.png] {
  file delete $old
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/6_final.def

# Lines of a list without comments, split into words
proc read_list {path} {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    lappend rows [regexp -all -inline {\S+} $line]
  }
  close $handle
  if {[llength $rows] == 0} {
    error "release21_picture: $path lists nothing"
  }
  return $rows
}

# spares_used.txt: instance master x_um y_um pins
set used_spares {}
foreach row [lsort -index 0 [read_list $build_dir/spares_used.txt]] {
  lassign $row name master x y pins
  lappend used_spares $name
  set spare_kind($name) [string map {sky130_fd_sc_hd__ ""} $master]
  set spare_pins($name) [string map {, " "} $pins]
}
set eco_nets [lmap row [read_list $build_dir/eco_nets.txt] {lindex $row 0}]

# -----------------------------------------------------------------------------
# Spares, nets and areas
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc bounds {boxes margin} {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set boxes {}
set pin_boxes {}
foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "release21_picture: no spare $name in $build_dir/6_final.def"
  }
  set spare_box($name) [box_um [$inst getBBox]]
  lappend boxes $spare_box($name)
}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "release21_picture: no net $name in $build_dir/6_final.def"
  }
  foreach iterm [$net getITerms] {
    lappend pin_boxes [box_um [[$iterm getInst] getBBox]]
  }
}
set overview [bounds [concat $boxes $pin_boxes] 20.0]

# Used spares within 30 um of one another share a close view
set sites {}
foreach name $used_spares {
  lassign $spare_box($name) x0 y0
  set joined 0
  for {set index 0} {$index < [llength $sites]} {incr index} {
    foreach other [lindex $sites $index] {
      lassign $spare_box($other) other_x other_y
      if {hypot($x0 - $other_x, $y0 - $other_y) < 30.0} {
        lset sites $index [concat [lindex $sites $index] [list $name]]
        set joined 1
        break
      }
    }
    if {$joined} {
      break
    }
  }
  if {!$joined} {
    lappend sites [list $name]
  }
}

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
# Plain background: no cells, layers or grid, only highlights and labels
foreach control {Instances/* Layers/* Nets/Power Nets/Ground} {
  gui::set_display_controls $control visible false
}

foreach name $eco_nets {
  select -type Net -name $name -highlight 1
}

# Each spare takes its own highlight colour, and its name the same colour
set colours {0 green 2 cyan 3 magenta 4 red 7 blue}
set index 0
foreach name $used_spares {
  set slot [expr {2 * ($index % 5)}]
  set spare_colour($name) [lindex $colours [expr {$slot + 1}]]
  select -type Inst -name $name -highlight [lindex $colours $slot]
  incr index
}

# Names are listed under the title of each picture, in a band added to the
# area, because the rewired nets run through the space around every used
# spare. The band goes on the side that fewer of the nets' pins lie beyond,
# so that fewer wires cross it. Returns the area with the band.
set font 16

proc add_title {area width title names} {
  global spare_colour spare_kind spare_pins font pin_boxes
  lassign $area x0 y0 x1 y1
  set above 0
  set below 0
  foreach box $pin_boxes {
    if {[lindex $box 1] > $y1} {
      incr above
    } elseif {[lindex $box 3] < $y0} {
      incr below
    }
  }
  set per_pixel [expr {($x1 - $x0) / $width}]
  set line [expr {1.6 * $font * $per_pixel}]
  set band [expr {(1 + [llength $names]) * $line + 20 * $per_pixel}]
  if {$above <= $below} {
    set y1 [expr {$y1 + $band}]
    set y [expr {$y1 - 10 * $per_pixel}]
  } else {
    set y0 [expr {$y0 - $band}]
    set y [expr {$y0 + $band - 10 * $per_pixel}]
  }
  set x [expr {$x0 + 10 * $per_pixel}]
  gui::clear_labels
  gui::add_label $x $y $title "top left" white $font
  foreach name $names {
    set y [expr {$y - $line}]
    gui::add_label $x $y "$name ($spare_kind($name), pins $spare_pins($name))" "top left" $spare_colour($name) $font
  }
  return [list $x0 $y0 $x1 $y1]
}

# -----------------------------------------------------------------------------
# Overview and close views
# -----------------------------------------------------------------------------
# The overview numbers each group of spares as its close view
set width 1400
set overview [add_title $overview $width \
  "${block_name}_meco, release 2.1: used spares and rewired nets (yellow)" $used_spares]
set per_pixel [expr {([lindex $overview 2] - [lindex $overview 0]) / $width}]
set number 1
foreach site $sites {
  lassign [bounds [lmap name $site {set spare_box($name)}] 0.0] site_x0 site_y0 site_x1 site_y1
  gui::add_label [expr {($site_x0 + $site_x1) / 2.0}] [expr {$site_y1 + 8 * $per_pixel}] $number \
    "bottom center" white [expr {$font + 4}]
  incr number
}
save_image -area $overview -width $width $picture_dir/0_overview.png
puts "PICTURE overview [format {%.1f %.1f %.1f %.1f} {*}$overview], [llength $used_spares] spares, [llength $eco_nets] nets"

# Close views share the overview's width, 3 by 2 each below their band, at
# least 30 um wide
set site_width [expr {$width / [llength $sites]}]
set number 1
foreach site $sites {
  lassign [bounds [lmap name $site {set spare_box($name)}] 8.0] x0 y0 x1 y1
  set span [expr {max(30.0, $x1 - $x0, 1.5 * ($y1 - $y0))}]
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set area [list [expr {$centre_x - $span / 2}] [expr {$centre_y - $span / 3}] \
                 [expr {$centre_x + $span / 2}] [expr {$centre_y + $span / 3}]]
  set area [add_title $area $site_width [format "%d: %.0f um wide at %.0f %.0f um" $number $span $centre_x $centre_y] $site]
  save_image -area $area -width $site_width $picture_dir/$number.png
  puts "PICTURE close view $number [format {%.1f %.1f %.1f %.1f} {*}$area]: $site"
  incr number
}
