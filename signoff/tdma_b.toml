# ---------------------------------------------------------------------------
# tdma_b.toml    B-stepping sign-off configuration
# ---------------------------------------------------------------------------

include = ["signoff/tdma_b.limits.toml", "signoff/tdma_common.toml"]

[files]
synth = "build/synth/tdma.v"
def   = "build/flow/tdma_b/results/asap7/tdma_b/base/6_final.def"
gds   = "build/flow/tdma_b/results/asap7/tdma_b/base/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen against the base layout
# ---------------------------------------------------------------------------

# Both revisions ship from one frozen netlist, and the B stepping keeps the
# base layout's pins. North pins move south with the edge, in the same order
# and at the same x, so only their shapes are excepted.
[frozen]
start  = "build/flow/tdma/results/asap7/tdma/base/6_final.def"
keep   = ["logic", "pin_order", "pins"]
except = ["spw_*", "spr_*"]
reason = "the north edge of the B stepping lies 5.94 um further south, so its pins keep order and x but not y"

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

# The pin order, abstract and timing views in views/ are those that make
# handoff builds from this layout. The timing views are kept gzipped, and so
# are compared byte for byte.
[[rebuilt]]
committed = "views/tdma_b/tdma_b_pins.tcl"
built     = "build/views/tdma_b/tdma_b_pins.tcl"

[[rebuilt]]
committed = "views/tdma_b/tdma_b.lef"
built     = "build/views/tdma_b/tdma_b.lef"

[[rebuilt]]
committed = "views/tdma_b/tdma_b_*.lib.gz"
built     = "build/views/tdma_b/tdma_b_*.lib.gz"
