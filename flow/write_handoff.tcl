# ===========================================================================
# write_handoff.tcl    timing view of one corner, and the abstract
# ===========================================================================

# Each corner's view is written in a session that has only that corner's
# libraries loaded: with both loaded, the fast view takes the slow corner's
# clock-to-output delays and hides hold misses at the chip level.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_DIR)
set design $::env(DESIGN_NICKNAME)

read_db $::env(RESULTS_DIR)/6_final.odb

# The model's constraints leave out the input drivers, which the timing
# model would otherwise count into every arc from an input.
read_sdc $views/model.sdc
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The chip's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
