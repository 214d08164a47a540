# =============================================================================
# handoff_bad.sdc : functional constraints that lean on this machine
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_core -period 12.8 [get_ports clk_core]
create_clock -name clk_in   -period 16.0 [get_ports clk_in]

# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------
source /home/dpm/port_budgets.tcl

set_input_delay  -max 7.2 -clock clk_in   [get_ports {s_valid s_last s_data[*]}]
set_output_delay -max 5.1 -clock clk_core [get_ports {m_valid m_first m_data[*]}]
set_input_delay  -max 5.1 -clock clk_out  [get_ports m_ready]

# -----------------------------------------------------------------------------
# FIFO crossings
# -----------------------------------------------------------------------------
set_false_path -hold -to [get_pins {u_fifo/clear_request$_DFF_P_/D u_fifo/write_gray_reg[0]/D}]
