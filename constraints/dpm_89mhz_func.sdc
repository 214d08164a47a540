# =============================================================================
# dpm_89mhz_func.sdc : functional mode constraints of the faster speed grade
# of the 4-lane block, dpm_89mhz
# =============================================================================

# clk_core at 11.2 ns (89.286 MHz); m_* and st_* carry 4.48 ns, 40% of the
# period. Crossings and reset ports then get 5.6 ns in the common body.
set clk_core_period 11.2
set core_port_delay 4.48

source [file join [file dirname [file normalize [info script]]] dpm_func_body.sdc]
