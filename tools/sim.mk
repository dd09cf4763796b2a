# ===========================================================================
# sim.mk    simulator runs of the testbench and reset check
# ===========================================================================

SIM          ?= poppy
SIM_RTL      := $(sort $(wildcard rtl/*.v))
SIM_MODELS   := $(sort $(wildcard tb/models/*.v))
SIM_SEED     ?= 1
XPROP_ARGS   ?=

# Four-state check: no control output is unknown after reset
.PHONY: xprop
xprop:
	mkdir -p $(BUILD)/sim
	$(SIM) sim $(SIM_RTL) $(SIM_MODELS) tb/tdma_xprop_tb.sv --top tdma_xprop_tb \
	  --seed $(SIM_SEED) $(XPROP_ARGS) 2>&1 | tee $(BUILD)/sim/xprop.log
	grep -q "XPROP PASS" $(BUILD)/sim/xprop.log

# Testbench run in the simulator: make sim TEST=workload
TEST         ?= regs
.PHONY: sim
sim:
	mkdir -p $(BUILD)/sim
	$(SIM) sim $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES) --top tdma_tb \
	  --seed $(SIM_SEED) +test=$(TEST) 2>&1 | tee $(BUILD)/sim/$(TEST).log
	tail -n 1 $(BUILD)/sim/$(TEST).log | grep -qx "BENCH PASS"
