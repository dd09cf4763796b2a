# ---------------------------------------------------------------------------
# tdma_b.limits.toml    B-stepping sign-off limits
# ---------------------------------------------------------------------------

# Every limit of the base outline holds for the B stepping.
include = "signoff/tdma.limits.toml"

# Die of the B stepping: the base die with the north edge 5% of the base
# height further south
[[goal]]
figure = "die_area_um2"
max    = 58400
