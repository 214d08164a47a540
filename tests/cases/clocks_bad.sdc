# =============================================================================
# clocks_bad.sdc : clock of the SRAM capture case
# =============================================================================

create_clock -name clk_core -period 12.8 [get_ports clk_core]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
