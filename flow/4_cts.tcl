# =============================================================================
# 4_cts.tcl : clock trees, post-tree repair and legalization
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage_report.tcl

open_stage 3_place
set_placement_padding -masters $tie_cell -left 1 -right 1
log_step "open"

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

estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list     $tree_buffers \
  -root_buf     sky130_fd_sc_hd__clkbuf_16 \
  -max_skew     $max_tree_skew \
  -max_sink_slew $max_sink_slew \
  -apply_ndr    none \
  -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter
log_step "clock_tree_synthesis"

# Non-default rules on tree nets upset the global router's heap later on
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# The SDC is read again with the tree in place, so that port budgets are set
# from the mean arrival at the registers and clocks are propagated.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_figures
report_stage "4_cts tree"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
log_step "repair_design"

repair_timing -setup -setup_margin $setup_margin
log_step "repair_timing setup"

# Hold is repaired with every corner loaded. The fast corner binds, and the
# margin covers the drift from estimated to extracted wires.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
log_step "repair_timing hold"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
log_step "detailed_placement"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_clock_figures
report_stage "4_cts"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

save_stage 4_cts 1
log_step "saved"
