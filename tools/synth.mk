# ===========================================================================
# synth.mk    synthesis target and its options
# ===========================================================================

BUILD          ?= build
FLOW_HOME      ?= /opt/orfs/flow
SYNTH          ?= gatesyn

SYNTH_DIR      := $(BUILD)/synth
SYNTH_RTL      ?= $(sort $(wildcard rtl/*.v))
SYNTH_SDC      ?= constraints/tdma_func.sdc

# ---------------------------------------------------------------------------
# Libraries at the slow corner
# ---------------------------------------------------------------------------

# RVT comes first and sets the units; the macros' typical views come last.
SYNTH_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS      := RVT LVT SLVT
SYNTH_MACROS   := fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(foreach macro,$(SYNTH_MACROS),$(SYNTH_LIB_DIR)/$(macro).lib)
SYNTH_LIBS     := $(strip $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The netlist, its log and run record, the stages and hints for the
# equivalence check, and the reports (tdma_units.txt counts cells by unit).
.PHONY: synth
synth: $(SYNTH_DIR)/tdma.v

$(SYNTH_DIR)/tdma.v: $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIBS="$(SYNTH_LIBS)" $(SYNTH) --run-record $(SYNTH_DIR)/tdma.run.json \
	  tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/tdma.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/tdma.log; rm -f $@; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/tdma.log
	cat $(SYNTH_DIR)/tdma_units.txt
