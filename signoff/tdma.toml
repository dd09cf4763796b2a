# ---------------------------------------------------------------------------
# tdma.toml    Carballo-TDMA sign-off configuration
# ---------------------------------------------------------------------------

include = ["signoff/tdma.limits.toml", "signoff/tdma_common.toml"]

[files]
synth = "build/synth/tdma.v"
def   = "build/flow/tdma/results/asap7/tdma/base/6_final.def"
gds   = "build/flow/tdma/results/asap7/tdma/base/6_final.gds"
