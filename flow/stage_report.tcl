# =============================================================================
# stage_report.tcl : figures and extraction shared by the late stages
# =============================================================================

# -----------------------------------------------------------------------------
# Typical corner
# -----------------------------------------------------------------------------
# Repair runs at slow and fast. The typical corner serves the views and the
# clock checks only.
set corner_lib(typical) $cells_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_rcx(typical) $rcx_dir/rules.openrcx.sky130A.nom.calibre

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
proc report_figure {name value} {
  puts [format "FIGURE %-24s %s" $name $value]
}

proc ns {value} {
  return [format "%.3f" $value]
}

# Cell count and area without fill, decap, taps and macros
proc cell_areas {} {
  set cells 0
  set area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
        || [string match "*__decap_*" $name] || [string match "*__fill_*" $name]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[is_hold_cell $inst]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [dict create cells $cells area $area hold_area $hold_area]
}

# Hold repair names its buffers hold*, and delay cells serve no other use
proc is_hold_cell {inst} {
  if {[string match "*__*dly*" [[$inst getMaster] getName]]} {
    return 1
  }
  return [string match "hold*" [$inst getName]]
}

proc report_cell_counts {} {
  set areas [cell_areas]
  set area [dict get $areas area]
  report_figure placed_cells [dict get $areas cells]
  report_figure cell_area_um2 [format "%.0f" $area]
  report_figure hold_area_pct [format "%.2f" [expr {$area > 0 ? 100.0 * [dict get $areas hold_area] / $area : 0.0}]]
}

# Tracks over the adjusted capacity, summed over the gcell edges that the
# router's congestion report lists; no report means none. The report's own
# count is summed, since its capacity and usage are rounded.
proc congestion_overflow {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set overflow 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] {
    incr overflow $tracks
  }
  return $overflow
}

proc report_timing_figures {} {
  report_figure setup_wns_slow_ns [ns [worst_slack -max -corner slow]]
  report_figure setup_tns_slow_ns [ns [total_negative_slack -max -corner slow]]
  report_figure setup_wns_fast_ns [ns [worst_slack -max -corner fast]]
  report_figure hold_wns_slow_ns  [ns [worst_slack -min -corner slow]]
  report_figure hold_wns_fast_ns  [ns [worst_slack -min -corner fast]]
  report_figure hold_tns_fast_ns  [ns [total_negative_slack -min -corner fast]]
  report_figure slew_violations   [sta::max_slew_violation_count]
  report_figure cap_violations    [sta::max_capacitance_violation_count]
}

proc report_clock_figures {} {
  foreach corner {slow fast} {
    report_clock_skew -setup -corner $corner -digits 3
    report_clock_latency -corner $corner -digits 3
  }
}

proc report_stage {stage} {
  puts "==== $stage"
  report_timing_figures
  report_cell_counts
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# One extraction per corner with its own rules, each read back for its corner
# alone, so that the slow and fast timing see max and min wires. Corners in
# the second argument are extracted and written but not timed.
proc extract_corners {tag {written_only {}}} {
  global corners corner_rcx build_dir
  foreach corner [concat $corners $written_only] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $corner_rcx($corner)
    write_spef $build_dir/$tag.$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$tag.$corner.spef
  }
}
