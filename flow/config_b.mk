# ===========================================================================
# config_b.mk    layout settings of the B stepping, tdma_b
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The scratchpad cluster takes a strip of 5% of the die height in the north.
export DESIGN_NICKNAME = tdma_b
export FP_NORTH_STRIP  = $(FP_STRIP_B)

# The strip takes 23 rows, and the netlist with four holding registers would
# start at 45.5% in the core left. Nine empty rows under the north edge bring
# it to 47.0%.
export FP_NORTH_INSET_ROWS = 9

# The chains follow the final order of the base layout beside this one, flop
# for flop, which the clock-tree stage then keeps.
export SCAN_CHAIN_ORDER = $(dir $(WORK_HOME))tdma/results/asap7/tdma/base/4_scan_chains.txt
