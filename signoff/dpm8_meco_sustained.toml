# =============================================================================
# dpm8_meco_sustained.toml : release 2.1's 8-lane derivative's power over the sustained part of the
# workload run only, for the supply current of the integration notes
# =============================================================================
# The workload run ends with the last ray's six KDP passes while the gate bank
# idles, 15.9% of its cycles at 8 lanes. This variant of dpm8_meco takes its activity
# from the first data word that the sequencer takes to the last one (the dwells
# back to back), as make throughput prints them. Only its power and ir checks
# are run (make power-sustained); dpm8_meco.toml's whole-run figure stays the
# sign-off one.

include = "signoff/dpm8_meco.toml"
name    = "dpm8_meco-sustained"

[power]
from_ns = 761.6
to_ns   = 420691.2
