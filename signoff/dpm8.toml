# =============================================================================
# dpm8.toml : sign-off configuration of the 8-lane derivative of the moment
# processor, in the 4-lane block's outline, with its pins and SRAM positions
# =============================================================================

include = ["signoff/dpm8.limits.toml", "signoff/dpm_common.toml"]
design  = "designs/dpm8.json"
patience = 3

# -----------------------------------------------------------------------------
# Build results
# -----------------------------------------------------------------------------
[files]
synth = "build/dpm8/synth/dpm.v"
def   = "build/dpm8/pnr/6_final.def"
gds   = "build/dpm8/pnr/6_final.gds"
