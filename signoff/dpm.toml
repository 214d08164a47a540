# =============================================================================
# dpm.toml : sign-off configuration of the moment processor, 4 lanes
# =============================================================================

include = ["signoff/dpm.limits.toml", "signoff/dpm_common.toml"]
design  = "design.json"
patience = 3

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpm_shift.sdc"]

# -----------------------------------------------------------------------------
# Build results
# -----------------------------------------------------------------------------
[files]
synth = "build/synth/dpm.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# -----------------------------------------------------------------------------
# Goals of this block beyond the locked ones
# -----------------------------------------------------------------------------
# Workload power with the SRAM clocks gated by access. Release 1.1, whose
# SRAM ports were clocked on every cycle, gave 124.26 mW (run r11).
[[goal]]
figure = "power_mw"
max    = 100.0
