# ===========================================================================
# cts_post.tcl    port budgets against the built tree, then repair
# ===========================================================================

# The constraints measure port delays from the mean arrival of each clock at
# its registers, which exists only once the tree is built. They are read
# again here, and timing is repaired against them rather than the ideal
# clock that the stock step would use.
set ::clock_tree_built 1
read_sdc $::env(TDMA_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
