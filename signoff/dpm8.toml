# =============================================================================
# dpm8.toml : sign-off configuration of the 8-lane derivative of the moment
# processor, in the 4-lane block's outline, with its pins and SRAM positions
# =============================================================================

include = ["signoff/dpm8.limits.toml", "signoff/dpm_common.toml"]
design  = "designs/dpm8.json"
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
synth = "build/dpm8/synth/dpm.v"
def   = "build/dpm8/pnr/6_final.def"
gds   = "build/dpm8/pnr/6_final.gds"

# -----------------------------------------------------------------------------
# Goals of this block beyond the locked ones
# -----------------------------------------------------------------------------
# Workload power with the SRAM clocks gated by access. Release 1.1, whose
# SRAM ports were clocked on every cycle, gave 133.43 mW (run r11).
[[goal]]
figure = "power_mw"
max    = 115.0
