# ===========================================================================
# write_mode_sdc.tcl    constraints of one mode, port delays resolved
# ===========================================================================

# The port budgets count from the mean arrival at this layout's registers,
# so they are read on the final layout with its parasitics and written out
# with the reference registers named. Both corners are loaded, so that the
# reference register is the one nearest the mean at either corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_SDC_OUTPUT)
