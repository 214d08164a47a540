# =============================================================================
# dpm_shift.sdc : scan shift mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester drives one 25 MHz scan clock into both clock ports. It is defined
# as two clocks of the same waveform so that the skew between the ports can be
# charged to the paths that cross between them.
create_clock -name shift_core -period 40.0 [get_ports clk_core]
create_clock -name shift_in   -period 40.0 [get_ports clk_in]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The chip may deliver the two ports up to 1.0 ns apart.
set_clock_uncertainty -setup 1.40 -from shift_core -to shift_in
set_clock_uncertainty -setup 1.40 -from shift_in   -to shift_core
set_clock_uncertainty -hold  1.00 -from shift_core -to shift_in
set_clock_uncertainty -hold  1.00 -from shift_in   -to shift_core

# Clock tree built, on the second reading
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# scan_en is high throughout shift. The functional constraints leave it free
# instead, so the layout repairs both values.
set_case_analysis 1 [get_ports scan_en]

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

# Same limit as in functional mode, in place of the SRAM's 0.04 ns figure.
set_max_transition 1.5 [current_design]

# -----------------------------------------------------------------------------
# Scan ports, shift_core
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival shift_core]
set_input_delay  {*}$outside -max 16.0 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Stream and status ports
# -----------------------------------------------------------------------------
# The tester holds or ignores these while it shifts. They take the scan
# ports' budget on the clock of their own edge.
set_input_delay  {*}$outside -max 16.0 [get_ports m_ready]
set_input_delay  {*}$outside -min 0.0  [get_ports m_ready]
set_output_delay {*}$outside -max 16.0 [get_ports {m_valid m_last m_data[*] st_busy st_error}]
set_output_delay {*}$outside -min 0.0  [get_ports {m_valid m_last m_data[*] st_busy st_error}]

set outside [at_mean_arrival shift_in]
set_input_delay  {*}$outside -max 16.0 [get_ports {s_valid s_last s_data[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {s_valid s_last s_data[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports s_ready]
set_output_delay {*}$outside -min 0.0  [get_ports s_ready]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
set_input_delay 0.0 -clock shift_in   [get_ports rst_in_n]
set_input_delay 0.0 -clock shift_core [get_ports rst_core_n]

# The resets stay asynchronous in shift and reach only the first stage of
# their synchronizers, which absorbs any arrival.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_in_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_in_n rst_core_n}]

# -----------------------------------------------------------------------------
# Functional paths between the clock trees
# -----------------------------------------------------------------------------
# Data and enable pins of each tree's registers
set core_data [get_pins -of_objects [all_registers -clock shift_core -edge_triggered] -filter "lib_pin_name == D || lib_pin_name == DE"]
set in_data   [get_pins -of_objects [all_registers -clock shift_in   -edge_triggered] -filter "lib_pin_name == D || lib_pin_name == DE"]

# The FIFO crossings are asynchronous in functional mode and have no hold
# repair there. During shift, scan_en selects the scan input of every chained
# register, and what a synchronizer outside the chains captures is never
# shifted out, so these data and enable pins hold nothing that is observed.
# Their setup stays timed at the scan clock.
set_false_path -hold -from [get_clocks shift_in]   -to $core_data
set_false_path -hold -from [get_clocks shift_core] -to $in_data
