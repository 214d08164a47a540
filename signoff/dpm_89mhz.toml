# =============================================================================
# dpm_89mhz.toml : sign-off configuration of the 4-lane block's faster speed
# grade, clk_core at 11.2 ns, in the 4-lane block's outline with its pins,
# SRAM places and power grid
# =============================================================================

include = ["signoff/dpm_89mhz.limits.toml", "signoff/dpm_common.toml"]
design  = "designs/dpm_89mhz.json"
patience = 3

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dpm_89mhz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpm_shift.sdc"]

# -----------------------------------------------------------------------------
# Build results
# -----------------------------------------------------------------------------
[files]
synth = "build/dpm_89mhz/synth/dpm.v"
def   = "build/dpm_89mhz/pnr/6_final.def"
gds   = "build/dpm_89mhz/pnr/6_final.gds"

# -----------------------------------------------------------------------------
# Goals of this block beyond the locked ones
# -----------------------------------------------------------------------------
# Workload power at the typical corner: the 8-lane block's figure for the same
# slot, as the plan's budget table for the faster grade states
[[goal]]
figure = "power_mw"
max    = 115.0

# Setup slack at ss in functional mode. The three small changes between the
# closure runs of release 3.0 (the output unit's read guard, the output
# registers' columns and the met2 reserve) took 0.38 ns, so the grade is held
# to more than that.
[[goal]]
figure = "setup_slack_ns"
min    = 0.40
