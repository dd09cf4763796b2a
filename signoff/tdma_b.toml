# ---------------------------------------------------------------------------
# tdma_b.toml    B-stepping sign-off configuration
# ---------------------------------------------------------------------------

include = ["signoff/tdma_b.limits.toml", "signoff/tdma_common.toml"]

[files]
synth = "build/synth/tdma.v"
def   = "build/flow/tdma_b/results/asap7/tdma_b/base/6_final.def"
gds   = "build/flow/tdma_b/results/asap7/tdma_b/base/6_final.gds"
