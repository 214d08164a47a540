# =============================================================================
# 4_tree.tcl : clk_core root and one clock tree build
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl

# timing: the builder may spend skew on the data paths; none: it does not
set tree_regard $::env(DPM_TREE_REGARD)
if {$tree_regard ni {timing none}} {
  error "4_tree: DPM_TREE_REGARD is timing or none, not $tree_regard"
}

open_stage 3_place
set_placement_padding -masters $tie_cell -left 1 -right 1
log_step "open"

# -----------------------------------------------------------------------------
# Root buffer
# -----------------------------------------------------------------------------
source $flow_dir/clock_root.tcl
log_step "clock root"

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# clk_core drives registers, clock gates and the ten SRAM clk0 pins as one
# balanced tree. The skew bound keeps the tree from trading skew for slack,
# which would let a capture register run later than its SRAM.
set tree_buffers  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set max_tree_skew 0.20

# Sign-off holds register clock pins to 150 ps at the typical corner. The
# tree is built at the slow corner, where gated branches of the output FIFO
# read about 1.5 times that, so the sinks aim at 200 ps there.
set max_sink_slew 0.20

# Leaf clusters of at most 30 sinks within 200 um. With the builder's own
# clusters the tree ran 9 to 12 levels deep and reached 4.28 ns at ss; the
# early/late window of the 5% derates on that insertion took most of the SRAM read
# capture margin. The bounded clusters gave a shallower tree (8 to 11
# levels): insertion 3.93 ns, capture margin 0.922 ns, hold buffers 1.24% of
# cell area, and better setup at every stage (run r08's record).
set sink_cluster_size     30
set sink_cluster_diameter 200

set regard_option [expr {$tree_regard eq "timing" ? {} : {-no_timing}}]
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list     $tree_buffers \
  -root_buf     sky130_fd_sc_hd__clkbuf_16 \
  -max_skew     $max_tree_skew \
  -max_sink_slew $max_sink_slew \
  -apply_ndr    none \
  -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter \
  {*}$regard_option
log_step "clock_tree_synthesis"

# -----------------------------------------------------------------------------
# Cells behind the root
# -----------------------------------------------------------------------------
# remove_buffers with an empty list strips every buffer of the design
proc take_out_buffers {names} {
  set cells [get_cells $names]
  if {[llength $names] == 0 || [llength $cells] != [llength $names]} {
    error "4_tree: buffers to take out not found: $names"
  }
  remove_buffers $cells
}

# The builder may hang a root buffer of its own, and a repeater, right behind
# the fixed root. They are taken out, so that the fixed root drives the trunk.
set root_inst [[ord::get_db_block] findInst $root_name]
while {1} {
  set loads {}
  foreach iterm [[tree_cell_output $root_inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [tree_cell_kind [lindex $loads 0]] ne "buffer"} {
    break
  }
  puts "TREE takes out [[lindex $loads 0] getName] behind the root"
  take_out_buffers [list [[lindex $loads 0] getName]]
}

# The builder splits the trunk's end and some branch points over two or
# four buffers side by side. Each such level adds a stage of 0.3 to 0.4 ns at
# ss, while its wire costs the driver above far less: at 4 lanes, taking out
# two buffers of about 340 um each at the trunk's end took 0.18 ns off the
# register mean. A whole level of the first five whose buffers each drive
# less than this wire is taken out, so every branch loses the same stage.
set stacked_wire_max 500.0

estimate_parasitics -placement
set level 2
while {$level <= $tree_shown_levels} {
  lassign [tree_levels clk_core] levels
  set names {}
  foreach cell [lindex $levels [expr {$level - 1}]] {
    lassign $cell inst kind
    if {$kind ne "buffer" || [tree_wire_um [tree_cell_output $inst]] >= $stacked_wire_max} {
      set names {}
      break
    }
    lappend names [$inst getName]
  }
  if {[llength $names] == 0} {
    incr level
    continue
  }
  puts "TREE takes out level $level, [llength $names] buffers side by side"
  take_out_buffers $names
  estimate_parasitics -placement
}

# Non-default rules on tree nets upset the global router's heap later on
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
log_step "tree cleaned"

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set figures [report_tree_figures clk_core slow]
set_propagated_clock [all_clocks]
dict set figures setup_wns_ns [format "%.3f" [lindex [corner_slack slow] 0]]
set handle [open $build_dir/4_tree_$tree_regard.figures w]
dict for {name value} $figures {
  puts $handle "$name $value"
}
close $handle

write_db $build_dir/4_tree_$tree_regard.odb
log_step "saved"
