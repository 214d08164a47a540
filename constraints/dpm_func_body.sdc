# =============================================================================
# dpm_func_body.sdc : functional mode constraints of every grade, read by
# dpm_func.sdc (12.8 ns) and dpm_89mhz_func.sdc (11.2 ns), which set the
# clk_core period and the specification's m_* and st_* port budget of their
# grade first. The other clk_core bounds are derived from the period as the
# plan's budget table states: crossings and reset ports half a period, the
# scan ports' loose bound one period.
# =============================================================================

set clk_in_period   16.0
set in_port_delay   7.2
set crossing_bound  [expr {0.5 * $clk_core_period}]
set scan_bound      $clk_core_period

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_in   -period $clk_in_period [get_ports clk_in]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Clock tree built, on the second reading
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays and checks carry 10%. A
# check is made 10% longer at both ends, since a shorter hold would help.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late  1.10 -cell_delay $sram_cell
set_timing_derate -early 1.10 -cell_check $sram_cell
set_timing_derate -late  1.10 -cell_check $sram_cell

# -----------------------------------------------------------------------------
# Electrical
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM view asks 0.04 ns at its address and mask inputs, which no cell
# meets, and the run-time copy drops that figure. This limit then holds for
# those inputs too, and the registers beside them meet it.
set_max_transition 1.5 [current_design]

# -----------------------------------------------------------------------------
# Input stream, clk_in
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_in]
set_input_delay  {*}$outside -max $in_port_delay [get_ports {s_valid s_last s_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {s_valid s_last s_data[*]}]
set_output_delay {*}$outside -max $in_port_delay [get_ports s_ready]
set_output_delay {*}$outside -min 0.0 [get_ports s_ready]

# -----------------------------------------------------------------------------
# Output stream and status, clk_core
# -----------------------------------------------------------------------------
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $core_port_delay [get_ports m_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports m_ready]
set_output_delay {*}$outside -max $core_port_delay [get_ports {m_valid m_last m_data[*] st_busy st_error}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_valid m_last m_data[*] st_busy st_error}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
set_input_delay 0.0 -clock clk_in   [get_ports rst_in_n]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]

# rst_in_n and rst_core_n are asynchronous and reach only the first stage of
# their reset synchronizers. The bound keeps that wire short, and the hold
# check is void because the synchronizer absorbs any arrival.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_in_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_in_n rst_core_n}]

# -----------------------------------------------------------------------------
# Input FIFO crossings
# -----------------------------------------------------------------------------
# Data and enable pins of each domain's registers. Scan inputs are left out,
# so a chain that changes domain keeps its hold check.
set core_data [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "lib_pin_name == D || lib_pin_name == DE"]
set in_data   [get_pins -of_objects [all_registers -clock clk_in   -edge_triggered] -filter "lib_pin_name == D || lib_pin_name == DE"]

# From clk_in, the core receives the Gray write pointer and the clear request,
# each through a two-stage synchronizer, and reads the FIFO words at least two
# clk_core edges after they were written. Half a clk_core period bounds them
# all, so the bits of one pointer value are captured at most one edge apart.
# No hold check applies across the asynchronous clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_in] -to $core_data
set_false_path -hold -from [get_clocks clk_in] -to $core_data

# To clk_in go only the Gray read pointer, the core's reset request and the
# clear acknowledge, each into a synchronizer, with the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $in_data
set_false_path -hold -from [get_clocks clk_core] -to $in_data

# Shift mode charges 1.0 ns of port skew to the paths between the two clock
# trees. Only scan paths still have a hold check between them here, and this
# margin makes the layout repair them for shift.
set_clock_uncertainty -hold 1.00 -from [get_clocks clk_in]   -to [get_clocks clk_core]
set_clock_uncertainty -hold 1.00 -from [get_clocks clk_core] -to [get_clocks clk_in]

# Scan inputs of each domain's registers, present once the flops are swapped
set core_scan [get_pins -quiet -of_objects [all_registers -clock clk_core -edge_triggered] -filter "lib_pin_name == SCD"]

# The one chain that changes domain runs from clk_in flops into clk_core
# flops, and shifts only in shift mode, where both ports carry the scan clock.
# Between the asynchronous functional clocks its hop gets the scan ports'
# loose bound in place of the edge spacing of the two clocks, and keeps the hold check
# above.
if {[llength $core_scan]} {
    set_max_delay $scan_bound -ignore_clock_latency -from [get_clocks clk_in] -to $core_scan
}

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
set_input_delay  0.0 -clock clk_core [get_ports {scan_en scan_in[*]}]
set_output_delay 0.0 -clock clk_core [get_ports {scan_out[*]}]

# The scan ports hold still in functional operation. scan_en is left free
# rather than set by case analysis, so the shift paths are timed and repaired
# with the functional clocks. The bound sizes the scan_en tree, which reaches
# registers of both clocks.
set_max_delay $scan_bound -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}]
set_false_path -hold -from [get_ports scan_en]

# scan_in keeps its hold check, so the layout pads the first hop of each
# chain for shift. The chain that starts in clk_in takes the 1.0 ns between
# the clocks on that hop.
set_max_delay $scan_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
