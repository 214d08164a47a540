# =============================================================================
# dpm_eco.toml : sign-off of the 4-lane block after the KDP ECO
# =============================================================================

include = ["signoff/dpm.limits.toml", "signoff/dpm_common.toml"]
design  = "designs/dpm_eco.json"
patience = 3

# -----------------------------------------------------------------------------
# Build results
# -----------------------------------------------------------------------------
# The reference netlist is the patched RTL synthesized by the same script. The
# layout is release 1.2's final database with the ECO's cells and wires.
[files]
synth = "build/eco/dpm/synth/dpm.v"
def   = "build/eco/dpm/pnr/6_final.def"
gds   = "build/eco/dpm/pnr/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen against release 1.2
# -----------------------------------------------------------------------------
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
# Workload power, as release 1.2
[[goal]]
figure = "power_mw"
max    = 100.0

# The frozen check compares the netlist without fill and taps, so these
# figures count logic cells alone. Fill that the ECO took out and put back
# is not among them.
[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
