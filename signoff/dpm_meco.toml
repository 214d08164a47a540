# =============================================================================
# dpm_meco.toml : sign-off of the 4-lane block after release 2.1's metal-only
# ECO, pass_count 0 read as one pass
# =============================================================================

include = ["signoff/dpm.limits.toml", "signoff/dpm_common.toml"]
design  = "designs/dpm_meco.json"
patience = 3

# -----------------------------------------------------------------------------
# Build results
# -----------------------------------------------------------------------------
# The reference netlist is the patched RTL synthesized by the same script. The
# layout is release 2.0's final database with spare cells rewired.
[files]
synth = "build/meco/dpm/synth/dpm.v"
def   = "build/meco/dpm/pnr/6_final.def"
gds   = "build/meco/dpm/pnr/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen against release 2.0
# -----------------------------------------------------------------------------
[frozen]
start = "build/pnr/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
# Workload power, as release 2.0
[[goal]]
figure = "power_mw"
max    = 100.0

# Spare cells only: nothing added, removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
