# ===========================================================================
# Makefile    Carballo-TDMA build, checks and hand-off views
# ===========================================================================

BUILD      := build
SIGNOFF    ?= signoff
CONFIG     := signoff/tdma.toml
JOBS       ?= 8

BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

include tools/synth.mk
include tools/eqcheck.mk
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
	@echo "make model      protocol models (needs rumur)"
	@echo "make xprop      four-state reset check"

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

# Each step runs even after an earlier one fails; the summary line counts them.
.PHONY: ci
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in ci-function ci-synth ci-place ci-floorplan ci-early ci-eqcheck ci-xprop; do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "=== $$step passed"; \
	  else failed=$$((failed+1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-function ci-synth ci-place ci-floorplan ci-early ci-eqcheck ci-xprop
ci-function:
	$(SIGNOFF) run $(CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j $(JOBS)

ci-synth: synth

ci-place: place

ci-floorplan:
	python3 scripts/check_floorplan.py --def $(PNR_RESULTS)/3_place.def --config $(PNR_CONFIG)

ci-early:
	$(SIGNOFF) run $(CONFIG) --early $(PNR_RESULTS)/3_place.def --out $(CI_DIR)/early -j $(JOBS)

ci-eqcheck:
	$(MAKE) --no-print-directory eqcheck-placed EQ_PLACED=$(PNR_RESULTS)/3_place.v

ci-xprop: xprop

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
