# =============================================================================
# scan_swap.tcl : replace flops by their scan twins
# =============================================================================

set block    [ord::get_db_block]
set database [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "scan_swap: no port scan_en"
}
set scan_en_net [$scan_en_term getNet]

# dfxtp_N becomes sdfxtp_N and edfxtp_N becomes sedfxtp_N, same drive
set swapped 0
set kept_by_master [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?)dfxtp_(\d+)$} $master_name -> enable drive]} {
    continue
  }
  set scan_name sky130_fd_sc_hd__s${enable}dfxtp_$drive
  set scan_master [$database findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}

# Flops that have no twin would break a chain
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__[a-z]*df[a-z]*_\d+$} $master_name]
      && ![regexp {^sky130_fd_sc_hd__s} $master_name]} {
    dict incr kept_by_master $master_name
  }
}
if {[dict size $kept_by_master] > 0} {
  error "scan_swap: flops without a scan twin: $kept_by_master"
}
puts "scan_swap: $swapped flops swapped, SCE on [$scan_en_net getName]"
