# ===========================================================================
# equiv.mk    equivalence of the netlists with the RTL
# ===========================================================================

# Needs SYNTH_RTL, SYNTH_LIBS and SYNTH_DIR from synth.mk.
EQCHECK        ?= eqcheck
EQ_WALL_S      ?= 7200
EQ_THREADS     ?= 2
EQ_PLACED      ?= $(BUILD)/flow/tdma/results/asap7/tdma/base/3_place.v
EQ_DESIGN      ?= tdma
EQ_FINAL       ?= $(BUILD)/flow/$(EQ_DESIGN)/results/asap7/$(EQ_DESIGN)/base/6_final.v

comma          := ,
empty          :=
space          := $(empty) $(empty)

# eqcheck refuses paths through a link (build is one), so it runs in the real
# folder, with its inputs one folder below.
EQ_ROOT         = $(shell mkdir -p $(BUILD)/eqcheck && readlink -f $(BUILD)/eqcheck)

# Both designs are compared from the end of a reset of both domains, since
# registers without a reset can power up in states that the RTL never reaches.
# Scan outputs are rewired by the chains, so they leave the reference and the
# netlist, and scan_en and test_mode are held at 0. The RTL reads past the end
# of some arrays (x in the reference's findings), so an x of the RTL may take
# any value.
define eq_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'tdma'" \
	  "verilog_design2_top: 'tdma'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
	  "mode: reset" \
	  "reset: {dma_rst_n: 0, fabric_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['dma_clk', 'fabric_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/hints']" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "threads: $(EQ_THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  > $(1)/job.yaml
endef

# $(1) run folder, $(2) netlist
define eq_run
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top tdma $(addprefix --lib ,$(SYNTH_LIBS)) --hierarchical \
	  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SYNTH_RTL)
	perl -0pe 's/(module\s+tdma\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s; s/\boutput\s+\[7:0\]\s+scan_out\s*;/wire [7:0] scan_out;/' \
	  $(2) > $(1)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	$(call eq_job,$(1))
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
endef

.PHONY: equiv equiv-placed equiv-final
equiv: $(SYNTH_DIR)/tdma.v
	$(call eq_run,$(EQ_ROOT)/synth,$(SYNTH_DIR)/tdma.v)

equiv-placed: $(SYNTH_DIR)/tdma.v
	test -f $(EQ_PLACED)
	$(call eq_run,$(EQ_ROOT)/placed,$(EQ_PLACED))

# The routed netlist with its fill, tap and decap cells, which have no pins
equiv-final: $(SYNTH_DIR)/tdma.v
	test -f $(EQ_FINAL)
	$(call eq_run,$(EQ_ROOT)/final_$(EQ_DESIGN),$(EQ_FINAL))
