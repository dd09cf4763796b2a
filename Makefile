# ===========================================================================
# Makefile    Carballo-TDMA build, checks and hand-off views
# ===========================================================================

BUILD      := build
SIGNOFF    ?= signoff
CONFIG     := signoff/tdma.toml
JOBS       ?= 8

BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

include tools/synth.mk
include tools/equiv.mk
include tools/pnr.mk
include tools/sim.mk
include model/Makefile.inc

.DEFAULT_GOAL := help

# ---------------------------------------------------------------------------
# Help
# ---------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make ci         checks run on every landing"
	@echo "make bench      testbench runs, as sign-off runs them"
	@echo "make synth      synthesis"
	@echo "make place      floorplan and placement"
	@echo "make signoff    full build to GDS and the whole sign-off"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of both revisions"
	@echo "make view-check timing views against the routed blocks"
	@echo "make update-views copy the built views to views/ for a commit"
	@echo "make model      protocol models (needs rumur)"
	@echo "make xprop      four-state reset check"
	@echo "make reset_edge DMA reset timing inside the front end"

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

.PHONY: bench
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench -j $(JOBS)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_DIR := $(BUILD)/ci

# Three chains run side by side, each pinned to cores of its own: the
# function checks, the layout chain (synthesis to the equivalence of the
# placed netlist) and the reset checks. Each step runs even after an earlier
# one fails; the summary line counts them.
CI_FUNCTION_CPUS ?= 0-9
CI_FUNCTION_JOBS ?= 10
CI_LAYOUT_CPUS   ?= 10-13
CI_LAYOUT_JOBS   ?= 4
CI_XPROP_CPUS    ?= 14
CI_STEPS         := ci-function ci-synth ci-place ci-floorplan ci-early ci-equiv ci-xprop ci-reset-edge

.PHONY: ci ci-chain
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-chain CI_CHAIN="ci-function" CI_CPUS=$(CI_FUNCTION_CPUS) \
	  JOBS=$(CI_FUNCTION_JOBS) & \
	$(MAKE) --no-print-directory ci-chain CI_CHAIN="ci-synth ci-place ci-floorplan ci-early ci-equiv" \
	  CI_CPUS=$(CI_LAYOUT_CPUS) JOBS=$(CI_LAYOUT_JOBS) PNR_THREADS=$(CI_LAYOUT_JOBS) \
	  PNR_CPUS=$(CI_LAYOUT_CPUS) EQ_THREADS=$(CI_LAYOUT_JOBS) & \
	$(MAKE) --no-print-directory ci-chain CI_CHAIN="ci-xprop ci-reset-edge" CI_CPUS=$(CI_XPROP_CPUS) & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q "^passed" $(CI_DIR)/$$step.result 2>/dev/null; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "=== $$step FAILED, end of its log:"; tail -n 40 $(CI_DIR)/$$step.log; fi; \
	  echo "=== $$step $$(cat $(CI_DIR)/$$step.result 2>/dev/null || echo 'gave no result')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Steps of one chain in turn, each with its log and result in CI_DIR
ci-chain:
	@for step in $(CI_CHAIN); do \
	  start=$$(date +%s); \
	  if taskset -c $(CI_CPUS) $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; \
	  then result=passed; else result=FAILED; fi; \
	  echo "$$result in $$(($$(date +%s) - start)) s" > $(CI_DIR)/$$step.result; \
	  echo "=== $$step $$result in $$(($$(date +%s) - start)) s"; \
	done

.PHONY: ci-function ci-synth ci-place ci-floorplan ci-early ci-equiv ci-xprop ci-reset-edge
ci-function:
	$(SIGNOFF) run $(CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j $(JOBS)

ci-synth: synth

# tdma_b stitches its chains in the final order of tdma, which its clock-tree
# stage writes.
ci-place:
	$(MAKE) --no-print-directory PNR_DESIGN=tdma place cts
	$(MAKE) --no-print-directory PNR_DESIGN=tdma_b place

# tdma_b keeps the pins of tdma, which its check compares against. The
# starting utilization of both revisions is then held to its one-point band
# on the floorplans, as in sign-off.
ci-floorplan:
	python3 scripts/check_floorplan.py --def $(call results_of,tdma)/3_place.def --config flow/config.mk
	python3 scripts/check_floorplan.py --def $(call results_of,tdma_b)/3_place.def --config flow/config_b.mk \
	  --base-def $(call results_of,tdma)/3_place.def
	mkdir -p $(CI_DIR)/utilization
	$(MAKE) --no-print-directory own-utilization OWN_DIR=$(CI_DIR)/utilization

ci-early:
	$(SIGNOFF) run $(CONFIG) --early $(call results_of,tdma)/3_place.def --out $(CI_DIR)/early -j $(JOBS)
	$(SIGNOFF) run signoff/tdma_b.toml --early $(call results_of,tdma_b)/3_place.def --out $(CI_DIR)/early_b -j $(JOBS)

ci-equiv:
	$(MAKE) --no-print-directory equiv-placed EQ_PLACED=$(PNR_RESULTS)/3_place.v

ci-xprop: xprop

ci-reset-edge: reset_edge

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF_CONFIGS ?= signoff/tdma.toml signoff/tdma_b.toml
SIGNOFF_RECORD  ?= --record
SIGNOFF_DIR     := $(BUILD)/signoff
OWN_DIR         := $(BUILD)/signoff_own
REVISIONS       := tdma tdma_b

# Starting utilization of each revision, in percent, on the floorplan
UTILIZATION     := tdma:42 tdma_b:47

results_of = $(BUILD)/flow/$(1)/results/asap7/$(1)/base

# Every stage is rebuilt from the sources; tdma_b follows tdma, whose pins
# and chains it keeps. The own checks then run beside the whole run of each
# configuration, and the whole runs side by side where SIGNOFF_SIDE_BY_SIDE
# is 1, each with JOBS jobs and its log in SIGNOFF_DIR. Each step runs even
# after an earlier one fails.
SIGNOFF_SIDE_BY_SIDE ?= 0

.PHONY: signoff signoff-runs
signoff:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory PNR_DESIGN=tdma place cts route final
	$(MAKE) --no-print-directory PNR_DESIGN=tdma_b place cts route final
	$(MAKE) --no-print-directory handoff
	mkdir -p $(SIGNOFF_DIR)
	@failed=0; \
	echo "=== signoff-own, log in $(SIGNOFF_DIR)/own.log"; \
	{ $(MAKE) --no-print-directory signoff-own > $(SIGNOFF_DIR)/own.log 2>&1; echo $$? > $(SIGNOFF_DIR)/own.rc; } & \
	$(MAKE) --no-print-directory signoff-runs || failed=$$((failed+1)); \
	wait; \
	grep -E "^=== |CHECK|PASS|FAIL|Verdict" $(SIGNOFF_DIR)/own.log; \
	test "$$(cat $(SIGNOFF_DIR)/own.rc)" = 0 || failed=$$((failed+1)); \
	echo "$$failed of the sign-off steps failed"; \
	test $$failed -eq 0

signoff-runs:
	@mkdir -p $(SIGNOFF_DIR)
	@for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  echo "=== signoff run $$config, log in $(SIGNOFF_DIR)/$$name.log"; \
	  if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	    { $(SIGNOFF) run $$config --out $(SIGNOFF_DIR)/$$name -j $(JOBS) $(SIGNOFF_RECORD) \
	        > $(SIGNOFF_DIR)/$$name.log 2>&1; echo $$? > $(SIGNOFF_DIR)/$$name.rc; } & \
	  else \
	    $(SIGNOFF) run $$config --out $(SIGNOFF_DIR)/$$name -j $(JOBS) $(SIGNOFF_RECORD) \
	      > $(SIGNOFF_DIR)/$$name.log 2>&1; echo $$? > $(SIGNOFF_DIR)/$$name.rc; \
	  fi; \
	done; \
	wait; \
	failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  grep -E "^(PASS|FAIL|N/A|OPEN) |^SIGNOFF" $(SIGNOFF_DIR)/$$name.log; \
	  test "$$(cat $(SIGNOFF_DIR)/$$name.rc)" = 0 || failed=$$((failed+1)); \
	done; \
	test $$failed -eq 0

# Hand-off views of both revisions, from their final layouts, and a
# picture of each revision's dma_clk trunk
.PHONY: handoff
handoff:
	@for design in $(REVISIONS); do \
	  $(MAKE) --no-print-directory PNR_DESIGN=$$design views || exit 1; \
	  klayout -zz -r flow/clock_image.py -rd input=$(call results_of,$$design)/6_final.def \
	    -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd output=$(BUILD)/views/$$design/$${design}_clock.png \
	    -rd width=1000 || exit 1; \
	done

# Final layout of each revision: cells in the colour of their unit, macros
# and the dma_clk trunk
.PHONY: picture
picture:
	@mkdir -p $(BUILD)/pictures
	@for design in $(REVISIONS); do \
	  klayout -zz -r flow/clock_image.py -rd input=$(call results_of,$$design)/6_final.def \
	    -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd output=$(BUILD)/pictures/$${design}_layout.png \
	    -rd width=1000 -rd units=1 || exit 1; \
	done

# The committed views of each revision, which sign-off holds to the ones
# just built: pin order, abstract and the timing view of each corner
VIEW_FILES      := _pins.tcl .lef _slow.lib.gz _fast.lib.gz

.PHONY: update-views
update-views:
	@for design in $(REVISIONS); do \
	  mkdir -p views/$$design; \
	  for suffix in $(VIEW_FILES); do \
	    test -s $(BUILD)/views/$$design/$$design$$suffix \
	      || { echo "$(BUILD)/views/$$design/$$design$$suffix is missing, so make handoff first"; exit 1; }; \
	    cp $(BUILD)/views/$$design/$$design$$suffix views/$$design/ || exit 1; \
	  done; \
	done

# ---------------------------------------------------------------------------
# Timing views against the routed block
# ---------------------------------------------------------------------------

VIEW_CHECK_DIR  := $(BUILD)/view_check
VIEW_BAD_DIR    := $(BUILD)/view_check_bad
VIEW_CORNERS    := slow fast
VIEW_THREADS    ?= 1

# Sign-off's timing of a revision is read where it is newer than the layout.
# VIEW_SIGNOFF_tdma and VIEW_SIGNOFF_tdma_b name other sign-off runs.
signoff_timing   = $(or $(VIEW_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))/timing/func/$(if $(filter slow,$(2)),SS,FF)/sta.tsv
signoff_of       = $(if $(shell test -s $(call signoff_timing,$(1),$(2)) && \
                     test $(call signoff_timing,$(1),$(2)) -nt $(call results_of,$(1))/6_final.def && echo yes),$(call signoff_timing,$(1),$(2)),-)

# $(1) revision, $(2) corner, $(3) view file, $(4) table of the block
define view_session
	VIEW_CHECK_VIEW=model VIEW_CHECK_CORNER=$(2) VIEW_CHECK_LEF=$(CURDIR)/$(BUILD)/views/$(1)/$(1).lef \
	  VIEW_CHECK_LIB=$(CURDIR)/$(3) VIEW_CHECK_BLOCK=$(CURDIR)/$(4) FLOW_HOME=$(FLOW_HOME)
endef

# $(1) revision, $(2) corner
define view_rules
$(VIEW_CHECK_DIR)/$(1)/$(2)/block.tsv: $(call results_of,$(1))/6_final.v $(call results_of,$(1))/6_final.spef \
    constraints/tdma_func.sdc scripts/view_check.tcl
	mkdir -p $$(@D)
	cd $$(@D) && VIEW_CHECK_VIEW=block VIEW_CHECK_CORNER=$(2) VIEW_CHECK_OUTPUT=$(CURDIR)/$$@ \
	  VIEW_CHECK_NETLIST=$(CURDIR)/$(call results_of,$(1))/6_final.v \
	  VIEW_CHECK_SPEF=$(CURDIR)/$(call results_of,$(1))/6_final.spef \
	  VIEW_CHECK_SDC=$(CURDIR)/constraints/tdma_func.sdc FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads $(VIEW_THREADS) -exit $(CURDIR)/scripts/view_check.tcl \
	  > block.log 2>&1 || { grep "VIEW CHECK ERROR" block.log || tail -n 5 block.log; exit 1; }

$(VIEW_CHECK_DIR)/$(1)/$(2)/model.tsv: $(VIEW_CHECK_DIR)/$(1)/$(2)/block.tsv $(BUILD)/views/$(1)/$(1)_$(2).lib.gz \
    $(BUILD)/views/$(1)/$(1).lef scripts/view_check.tcl
	cd $$(@D) && $(call view_session,$(1),$(2),$(BUILD)/views/$(1)/$(1)_$(2).lib.gz,$$<) \
	  VIEW_CHECK_OUTPUT=$(CURDIR)/$$@ openroad -no_splash -no_init -threads 1 -exit \
	  $(CURDIR)/scripts/view_check.tcl > model.log 2>&1 || { grep "VIEW CHECK ERROR" model.log || tail -n 5 model.log; exit 1; }
endef

$(foreach design,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(design),$(corner)))))

# Every view of both revisions against its block, and against sign-off
# where a run of the same layout is there
.PHONY: view-check view-check-bad
view-check: $(foreach design,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/$(design)/$(corner)/model.tsv))
	python3 scripts/view_table.py -o $(VIEW_CHECK_DIR)/table.txt \
	  $(foreach design,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS),--entry $(design) $(corner) \
	    $(VIEW_CHECK_DIR)/$(design)/$(corner)/block.tsv $(VIEW_CHECK_DIR)/$(design)/$(corner)/model.tsv \
	    $(BUILD)/views/$(design)/$(design)_$(corner).lib.gz $(call signoff_of,$(design),$(corner))))

# Two views that must fail the check: the fast view of tdma written with
# both corners loaded, and the slow view of tdma in place of that of tdma_b
view-check-bad: $(VIEW_CHECK_DIR)/tdma/fast/block.tsv $(VIEW_CHECK_DIR)/tdma_b/slow/block.tsv
	rm -rf $(VIEW_BAD_DIR)
	mkdir -p $(VIEW_BAD_DIR)/both_corners $(VIEW_BAD_DIR)/other_revision
	$(MAKE) --no-print-directory PNR_DESIGN=tdma VIEWS_BAD_DIR=$(CURDIR)/$(VIEW_BAD_DIR)/both_corners views-both-corners
	cd $(VIEW_BAD_DIR)/both_corners && \
	  $(call view_session,tdma,fast,$(VIEW_BAD_DIR)/both_corners/tdma_fast.lib,$(VIEW_CHECK_DIR)/tdma/fast/block.tsv) \
	  VIEW_CHECK_OUTPUT=$(CURDIR)/$(VIEW_BAD_DIR)/both_corners/model.tsv openroad -no_splash -no_init -threads 1 -exit \
	  $(CURDIR)/scripts/view_check.tcl > model.log 2>&1
	cd $(VIEW_BAD_DIR)/other_revision && \
	  $(call view_session,tdma,slow,$(BUILD)/views/tdma/tdma_slow.lib.gz,$(VIEW_CHECK_DIR)/tdma_b/slow/block.tsv) \
	  VIEW_CHECK_OUTPUT=$(CURDIR)/$(VIEW_BAD_DIR)/other_revision/model.tsv openroad -no_splash -no_init -threads 1 -exit \
	  $(CURDIR)/scripts/view_check.tcl > model.log 2>&1
	python3 scripts/view_table.py -o $(VIEW_BAD_DIR)/both_corners/table.txt --entry tdma fast \
	  $(VIEW_CHECK_DIR)/tdma/fast/block.tsv $(VIEW_BAD_DIR)/both_corners/model.tsv $(VIEW_BAD_DIR)/both_corners/tdma_fast.lib -; \
	  test $$? -eq 1 && echo "the fast view written with both corners loaded failed the check, as it must"
	python3 scripts/view_table.py -o $(VIEW_BAD_DIR)/other_revision/table.txt --entry tdma_b slow \
	  $(VIEW_CHECK_DIR)/tdma_b/slow/block.tsv $(VIEW_BAD_DIR)/other_revision/model.tsv $(BUILD)/views/tdma/tdma_slow.lib.gz -; \
	  test $$? -eq 1 && echo "the view of tdma in place of that of tdma_b failed the check, as it must"

# ---------------------------------------------------------------------------
# Kept pins of the B stepping
# ---------------------------------------------------------------------------

KEPT_PINS_DIR   := $(BUILD)/kept_pins_test

# The check on damaged copies of tdma_b, and the pin-order file of tdma_b
# sourced into an empty die, which must give back the same pins
.PHONY: test-kept-pins
test-kept-pins:
	rm -rf $(KEPT_PINS_DIR)
	mkdir -p $(KEPT_PINS_DIR)
	python3 tests/kept_pins/bad_inputs.py --base $(call results_of,tdma)/6_final.def \
	  --revision $(call results_of,tdma_b)/6_final.def --work $(KEPT_PINS_DIR)
	python3 scripts/pin_order.py write $(call results_of,tdma_b)/6_final.def --design tdma_b \
	  -o $(KEPT_PINS_DIR)/tdma_b_pins.tcl
	cd $(KEPT_PINS_DIR) && PINS_FROM_DEF=$(CURDIR)/$(call results_of,tdma_b)/6_final.def \
	  PINS_NETLIST=$(CURDIR)/$(call results_of,tdma_b)/6_final.v PINS_FILE=$(CURDIR)/$(KEPT_PINS_DIR)/tdma_b_pins.tcl \
	  PINS_DEF=$(CURDIR)/$(KEPT_PINS_DIR)/sourced.def FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/tests/kept_pins/source_pins.tcl > sourced.log 2>&1
	python3 scripts/pin_order.py write $(KEPT_PINS_DIR)/sourced.def --design tdma_b -o $(KEPT_PINS_DIR)/sourced_pins.tcl
	sed 1,5d $(KEPT_PINS_DIR)/tdma_b_pins.tcl > $(KEPT_PINS_DIR)/written.txt
	sed 1,5d $(KEPT_PINS_DIR)/sourced_pins.tcl > $(KEPT_PINS_DIR)/sourced.txt
	cmp $(KEPT_PINS_DIR)/written.txt $(KEPT_PINS_DIR)/sourced.txt && echo "the sourced pin-order file gave back every pin"

# The project's own checks on the final layout of both revisions
.PHONY: signoff-own own-utilization own-vt-share own-port-skew own-scan-shift own-equiv own-kept-pins
signoff-own:
	rm -rf $(OWN_DIR)
	mkdir -p $(OWN_DIR)
	@passed=0; failed=0; \
	for step in own-utilization own-vt-share own-port-skew own-kept-pins own-scan-shift own-equiv xprop reset_edge; do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "=== $$step passed"; \
	  else failed=$$((failed+1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The targets are starting figures, so they are judged on the floorplan,
# with the scan flops in and before placement adds buffers. The placed
# figure is reported beside.
own-utilization:
	@failed=0; \
	for pair in $(UTILIZATION); do \
	  design=$${pair%%:*}; \
	  python3 scripts/check_utilization.py --def $(call results_of,$$design)/2_floorplan.def \
	    --placed $(call results_of,$$design)/3_place.def \
	    --target $${pair##*:} > $(OWN_DIR)/utilization_$$design.log || failed=1; \
	  cat $(OWN_DIR)/utilization_$$design.log; \
	done; \
	test $$failed -eq 0

own-vt-share:
	@failed=0; \
	for design in $(REVISIONS); do \
	  python3 scripts/check_vt_share.py --netlist $(call results_of,$$design)/6_final.v \
	    > $(OWN_DIR)/vt_share_$$design.log || failed=1; \
	  cat $(OWN_DIR)/vt_share_$$design.log; \
	done; \
	test $$failed -eq 0

own-port-skew:
	@failed=0; \
	for design in $(REVISIONS); do \
	  for corner in slow fast; do \
	    PORT_SKEW_NETLIST=$(call results_of,$$design)/6_final.v \
	    PORT_SKEW_SPEF=$(call results_of,$$design)/6_final.spef \
	    PORT_SKEW_SDC=constraints/tdma_func.sdc PORT_SKEW_CORNER=$$corner \
	    PORT_SKEW_REPORT=$(OWN_DIR)/port_skew_$${design}_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
	      openroad -no_splash -no_init -threads 2 -exit scripts/port_skew.tcl \
	      > $(OWN_DIR)/port_skew_$${design}_$$corner.log 2>&1 || failed=1; \
	    grep -E "PORT SKEW|^(dma_clk|fabric_clk|clock) |farthest" $(OWN_DIR)/port_skew_$${design}_$$corner.log \
	      || { echo "port_skew.tcl gave no verdict for $$design at $$corner"; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0

# tdma_b keeps the south and west pins of tdma, and the order and x of its
# north pins.
own-kept-pins:
	python3 scripts/pin_order.py compare $(call results_of,tdma)/6_final.def $(call results_of,tdma_b)/6_final.def \
	  > $(OWN_DIR)/kept_pins.log; status=$$?; cat $(OWN_DIR)/kept_pins.log; exit $$status

own-scan-shift:
	@failed=0; \
	for design in $(REVISIONS); do \
	  $(MAKE) --no-print-directory PNR_DESIGN=$$design scan_shift || failed=1; \
	  cp $(BUILD)/scan_shift/scan_shift.log $(OWN_DIR)/scan_shift_$$design.log || failed=1; \
	done; \
	test $$failed -eq 0

# The final netlist of each revision against the RTL, scan held off
own-equiv:
	@failed=0; \
	for design in $(REVISIONS); do \
	  $(MAKE) --no-print-directory equiv-final EQ_DESIGN=$$design > $(OWN_DIR)/equiv_$$design.log 2>&1 || failed=1; \
	  grep -o "Verdict: [A-Z ]*" $(OWN_DIR)/equiv_$$design.log | tail -n 1 | sed "s/^/$$design /" \
	    || { echo "no verdict of the equivalence run for $$design"; failed=1; }; \
	done; \
	test $$failed -eq 0
