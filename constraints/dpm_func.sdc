# =============================================================================
# dpm_func.sdc : functional mode constraints of the base grade, dpm and dpm8
# =============================================================================

# clk_core at 12.8 ns; m_* and st_* carry the specification's 5.1 ns, 40% of
# the period
set clk_core_period 12.8
set core_port_delay 5.1

source [file join [file dirname [file normalize [info script]]] dpm_func_body.sdc]
