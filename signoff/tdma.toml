# ---------------------------------------------------------------------------
# tdma.toml    Carballo-TDMA sign-off configuration
# ---------------------------------------------------------------------------

include = ["signoff/tdma.limits.toml", "signoff/tdma_common.toml"]

[files]
synth = "build/synth/tdma.v"
def   = "build/flow/tdma/results/asap7/tdma/base/6_final.def"
gds   = "build/flow/tdma/results/asap7/tdma/base/6_final.gds"

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

# The pin order, abstract and timing views in views/ are those that make
# handoff builds from this layout. The timing views are kept gzipped, and so
# are compared byte for byte.
[[rebuilt]]
committed = "views/tdma/tdma_pins.tcl"
built     = "build/views/tdma/tdma_pins.tcl"

[[rebuilt]]
committed = "views/tdma/tdma.lef"
built     = "build/views/tdma/tdma.lef"

[[rebuilt]]
committed = "views/tdma/tdma_*.lib.gz"
built     = "build/views/tdma/tdma_*.lib.gz"
