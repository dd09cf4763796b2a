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
TEST         ?= registers
.PHONY: sim
sim:
	mkdir -p $(BUILD)/sim
	$(SIM) sim $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES) --top tdma_tb \
	  --seed $(SIM_SEED) +seed=$(SIM_SEED) +test=$(TEST) 2>&1 | tee $(BUILD)/sim/$(TEST).log
	tail -n 1 $(BUILD)/sim/$(TEST).log | grep -qx "BENCH PASS"

# DMA reset timing inside the front end, on the reset_dma run
.PHONY: reset_edge
reset_edge:
	mkdir -p $(BUILD)/sim
	$(SIM) sim $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES) tb/tdma_reset_edge_tb.sv --top tdma_reset_edge_tb \
	  --seed $(SIM_SEED) +seed=$(SIM_SEED) +test=reset_dma 2>&1 | tee $(BUILD)/sim/reset_edge.log
	grep -qx "BENCH PASS" $(BUILD)/sim/reset_edge.log
	grep -Eq "^reset edge check: [1-9][0-9]* DMA resets timed" $(BUILD)/sim/reset_edge.log

# Scan shift at 100 MHz through every chain of a stitched netlist
SCAN_NETLIST ?= $(PNR_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(PNR_RESULTS)/scan_chains.txt
SCAN_DIR     := $(BUILD)/scan_shift
.PHONY: scan_shift
scan_shift:
	test -s $(SCAN_NETLIST)
	test -s $(SCAN_CHAINS)
	mkdir -p $(SCAN_DIR)
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_DIR)/cells.v
	grep -Ev '^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* +[A-Za-z0-9_]+ *\(\);' $(SCAN_NETLIST) > $(SCAN_DIR)/netlist.v
	$(SIM) sim -nospecify $(SCAN_DIR)/cells.v $(wildcard tb/models/fake*.v) $(SCAN_DIR)/netlist.v tests/scan/scan_shift_tb.sv \
	  --top scan_shift_tb --seed $(SIM_SEED) \
	  $$(awk '{count[$$1]++} END {for (c in count) printf "+len%d=%d ", c, count[c]}' $(SCAN_CHAINS)) \
	  2>&1 | tee $(SCAN_DIR)/scan_shift.log
	grep -qx "SCAN PASS" $(SCAN_DIR)/scan_shift.log
