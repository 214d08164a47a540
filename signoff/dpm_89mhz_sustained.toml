# =============================================================================
# dpm_89mhz_sustained.toml : the faster grade's power over the sustained part
# of the workload run only, for the supply current of the integration notes
# =============================================================================
# The window runs from the first data word that the sequencer takes to the
# last, at 11.2 ns a cycle, as make throughput prints it. Only its power and ir checks are run (make power-sustained);
# dpm_89mhz.toml's whole-run figure stays the sign-off one.

include = "signoff/dpm_89mhz.toml"
name    = "dpm_89mhz-sustained"

[power]
from_ns = 711.2
to_ns   = 735061.6
