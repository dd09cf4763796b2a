# ===========================================================================
# eco.tcl    timing and limit repair on the routed database
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Port budgets follow the built tree, as in the clock-tree stage.
set ::clock_tree_built 1
read_sdc $::env(TDMA_SDC_FILE)
source $::env(LAYOUT_DIR)/free_scan_enable.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Before
# ---------------------------------------------------------------------------

set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args -for_timing

proc eco_summary {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %-6s %-4s setup WNS %8.1f ps  hold WNS %8.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts "eco: $label slew violations [sta::max_slew_violation_count]\
    capacitance violations [sta::max_capacitance_violation_count]"
}
eco_summary before

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Routed, the tree spread dma_clk over -20 to +38 ps of its registers' mean
# at the slow corner, and 21 port registers lay more than 30 ps from it.
# Evened out on the extracted wires, the port registers came within 16 ps
# at both corners, for about 57 ps more insertion delay.
repair_clock_tree -max_skew $::env(ECO_CLOCK_SKEW) -extract_args $extract_args

# The port budgets follow the tree's new mean arrival.
read_sdc $::env(TDMA_SDC_FILE)
source $::env(LAYOUT_DIR)/free_scan_enable.tcl
set_propagated_clock [all_clocks]
eco_summary tree

source $::env(LAYOUT_DIR)/clock_late.tcl
read_sdc $::env(TDMA_SDC_FILE)
source $::env(LAYOUT_DIR)/free_scan_enable.tcl
set_propagated_clock [all_clocks]
eco_summary late

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The margins keep room for fill and for sign-off's own extraction. The
# late step moves port registers earlier, and the paths into them lose
# setup (tdma: 38.8 ps to 8.7 ps, on the input spw_ready). Sign-off's port
# budgets and the flow's differ by a few ps (port register skew 31.9 ps
# there against 39.2 ps here in signoff_03), so where the step changed the
# tree, setup is repaired to a margin of its own.
set setup_margin $::env(ECO_SETUP_MARGIN)
if {$late_changes > 0} {
  set setup_margin $::env(ECO_LATE_SETUP_MARGIN)
}
repair_routed_timing \
  -setup_margin $setup_margin \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_args [list -skip_pin_swap] \
  -extract_args $extract_args \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)]

eco_summary after

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
