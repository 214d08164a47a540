# =============================================================================
# dpm.toml : sign-off configuration of the moment processor, 4 lanes
# =============================================================================

include = ["signoff/dpm.limits.toml", "signoff/dpm_common.toml"]
design  = "design.json"
patience = 3

# -----------------------------------------------------------------------------
# Build results
# -----------------------------------------------------------------------------
[files]
synth = "build/synth/dpm.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"
