# ---------------------------------------------------------------------------
# tdma_b.limits.toml    B-stepping sign-off limits
# ---------------------------------------------------------------------------

# Every limit of the base outline holds for the B stepping.
include = "signoff/tdma.limits.toml"

# Die of the B stepping at RTL freeze: 481.68 x 114.48 um, the north edge 5%
# of the base height further south
[[goal]]
figure = "die_area_um2"
max    = 55143
