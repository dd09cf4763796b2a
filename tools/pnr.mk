# ===========================================================================
# pnr.mk    layout stages of the flow run with laypnr
# ===========================================================================

# laypnr stands in for OpenROAD in the stock flow and runs every stage and
# its hooks. It writes databases that OpenROAD can't read, so each stage is
# also written as a DEF, and OpenROAD draws the pictures from those.

FLOW_HOME    ?= /opt/orfs/flow
PNR_DESIGN   ?= tdma
PNR_CONFIG   ?= $(CURDIR)/flow/$(if $(filter tdma_b,$(PNR_DESIGN)),config_b.mk,config.mk)
PNR_WORK     ?= $(CURDIR)/build/flow/$(PNR_DESIGN)
PNR_THREADS  ?= 8
PNR_EXE      ?= /usr/local/bin/laypnr
PNR_VIEWER   ?= $(shell command -v openroad)

PNR_RESULTS   = $(PNR_WORK)/results/asap7/$(PNR_DESIGN)/base
PNR_REPORTS   = $(PNR_WORK)/reports/asap7/$(PNR_DESIGN)/base
PNR_NETLIST  ?= $(CURDIR)/build/synth/tdma.v
PNR_SDC      ?= $(CURDIR)/constraints/tdma_func.sdc

# Threads are pinned to the run's own cores.
PNR_CPUS     ?= 0-$(shell echo $$(($(PNR_THREADS) - 1)))

PNR_FLOW      = taskset -c $(PNR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(PNR_CONFIG) DESIGN_NICKNAME=$(PNR_DESIGN) \
                  WORK_HOME=$(PNR_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)

# The tree builder spends skew on setup unless it is bounded: 161 ps in the
# first tree, which took 20,000 hold buffers, where the port registers may
# lie only 30 ps from the mean.
PNR_CTS_ARGS  = -sink_clustering_enable -repair_clock_nets -max_skew 30
PNR_FLOW     += CTS_ARGS='$(PNR_CTS_ARGS)'

# With the netlist copied in, these two keep make from running synthesis again.
PNR_KEEP      = -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# $(1) stage database without extension
define pnr_def
	$(PNR_FLOW) $(PNR_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	  RUN_LOG_NAME_STEM=$(1)_def ODB_FILE=$(PNR_RESULTS)/$(1).odb DEF_FILE=$(PNR_RESULTS)/$(1).def
endef

# $(1) stage database without extension
define pnr_image
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PNR_CONFIG) DESIGN_NICKNAME=$(PNR_DESIGN) WORK_HOME=$(PNR_WORK) \
	  OPENROAD_EXE=$(PNR_VIEWER) $(PNR_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/layout_image.tcl \
	  RUN_LOG_NAME_STEM=$(1)_image DEF_FILE=$(PNR_RESULTS)/$(1).def \
	  IMAGE_FILE=$(PNR_REPORTS)/$(1)_large.png
	klayout -zz -r $(CURDIR)/flow/shrink_image.py -rd input=$(PNR_REPORTS)/$(1)_large.png \
	  -rd output=$(PNR_REPORTS)/$(1).png -rd width=1000
endef

# $(1) stage database without extension
define pnr_timing
	$(PNR_FLOW) $(PNR_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl \
	  RUN_LOG_NAME_STEM=$(1)_timing STAGE_ODB=$(1).odb STAGE_SDC=$(2) \
	  STAGE_REPORT=$(PNR_REPORTS)/$(1)_timing.rpt
	grep -E "GRT-9038|GRT-9010|GRT-9011|^Total  " $(PNR_WORK)/logs/asap7/$(PNR_DESIGN)/base/$(1)_timing.log \
	  >> $(PNR_REPORTS)/$(1)_timing.rpt || true
endef

# Each stage is remade when its input stage, the netlist, the constraints or
# a layout script changes.
PNR_SOURCES   = $(PNR_NETLIST) $(PNR_SDC) \
                $(CURDIR)/flow/config.mk $(PNR_CONFIG) $(wildcard $(CURDIR)/flow/*.tcl) \
                $(CURDIR)/tools/pnr.mk $(CURDIR)/tools/eco.tcl

# The B stepping's chains follow those of the base layout.
ifeq ($(PNR_DESIGN),tdma_b)
PNR_SOURCES  += $(dir $(PNR_WORK))tdma/results/asap7/tdma/base/4_scan_chains.txt
endif

.PHONY: floorplan global_place place cts route eco final check_floorplan

floorplan: $(PNR_RESULTS)/2_floorplan.def
global_place: $(PNR_RESULTS)/3_3_place_gp.def
place: $(PNR_RESULTS)/3_place.def
cts: $(PNR_RESULTS)/4_cts.def
route: $(PNR_RESULTS)/5_route.def
eco: $(PNR_RESULTS)/5_4_eco.def
final: $(PNR_RESULTS)/6_final.def

$(PNR_RESULTS)/2_floorplan.def: $(PNR_SOURCES)
	$(PNR_FLOW) synth
	$(PNR_FLOW) $(PNR_KEEP) do-floorplan
	$(call pnr_def,2_floorplan)
	$(call pnr_image,2_floorplan)

$(PNR_RESULTS)/3_3_place_gp.def: $(PNR_RESULTS)/2_floorplan.def
	$(PNR_FLOW) $(PNR_KEEP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call pnr_def,3_3_place_gp)

$(PNR_RESULTS)/3_place.def: $(PNR_RESULTS)/2_floorplan.def
	$(PNR_FLOW) $(PNR_KEEP) do-place
	$(call pnr_def,3_place)
	$(call pnr_image,3_place)
	$(call pnr_timing,3_place,3_place.sdc)

$(PNR_RESULTS)/4_cts.def: $(PNR_RESULTS)/3_place.def
	$(PNR_FLOW) $(PNR_KEEP) do-cts
	$(call pnr_def,4_cts)
	$(call pnr_timing,4_cts,4_cts.sdc)

$(PNR_RESULTS)/5_route.def: $(PNR_RESULTS)/4_cts.def
	$(PNR_FLOW) $(PNR_KEEP) do-route
	$(call pnr_def,5_route)
	$(call pnr_timing,5_route,5_route.sdc)

# The ECO starts from the router's database before fillers (5_2_route), so
# that it can be run again, and its result takes the place of 5_route for
# the final stage.
$(PNR_RESULTS)/5_4_eco.def: $(PNR_RESULTS)/5_route.def
	$(PNR_FLOW) $(PNR_KEEP) run RUN_SCRIPT=$(CURDIR)/tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(PNR_RESULTS)/5_4_eco.odb $(PNR_RESULTS)/5_route.odb
	cp $(PNR_RESULTS)/5_4_eco.sdc $(PNR_RESULTS)/5_route.sdc
	$(call pnr_def,5_4_eco)
	$(call pnr_timing,5_4_eco,5_4_eco.sdc)

# The GDS merge streams the DEF with the kit's cells. The SRAMs have no
# layout and stay empty cells (GDS_ALLOW_EMPTY).
$(PNR_RESULTS)/6_final.def: $(PNR_RESULTS)/5_4_eco.def
	$(PNR_FLOW) $(PNR_KEEP) do-finish
	$(call pnr_def,6_final)
	$(PNR_FLOW) $(PNR_KEEP) do-gds
	$(call pnr_image,6_final)

check_floorplan: $(PNR_RESULTS)/3_place.def
	python3 $(CURDIR)/scripts/check_floorplan.py --def $< --config $(PNR_CONFIG)

# Hand-off views of the final layout. Each corner's timing view is written
# in a session of its own, with only that corner's libraries loaded. The
# abstract and the timing views are committed, so their first line, which
# names the router, says instead how they were made. The constraints of
# each mode are written with their port delays resolved, and without the
# library name that set_driving_cell gets from the slow corner, so that a
# session with either corner can read them.
VIEWS_DIR     = $(CURDIR)/build/views/$(PNR_DESIGN)
VIEWS_MODES   = func shift

.PHONY: views
views:
	test -s $(PNR_RESULTS)/6_final.odb
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(PNR_RESULTS)/6_final.gds $(VIEWS_DIR)/$(PNR_DESIGN).gds
	cp $(PNR_RESULTS)/6_final.v $(VIEWS_DIR)/$(PNR_DESIGN).v
	cp $(PNR_RESULTS)/6_final.spef $(VIEWS_DIR)/$(PNR_DESIGN).spef
	grep -v '^set_driving_cell' $(PNR_RESULTS)/6_final.sdc > $(VIEWS_DIR)/model.sdc
	for corner in slow fast; do \
	  $(PNR_FLOW) $(PNR_KEEP) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/write_handoff.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner HANDOFF_CORNER=$$corner HANDOFF_DIR=$(VIEWS_DIR) || exit 1; \
	  test -s $(VIEWS_DIR)/$(PNR_DESIGN)_$$corner.lib || exit 1; \
	  sed -i "1s|^/\* generated-by: .*|/* Timing view of $(PNR_DESIGN) at the $$corner corner, written by make handoff */|" \
	    $(VIEWS_DIR)/$(PNR_DESIGN)_$$corner.lib || exit 1; \
	  gzip -n -9 -c $(VIEWS_DIR)/$(PNR_DESIGN)_$$corner.lib > $(VIEWS_DIR)/$(PNR_DESIGN)_$$corner.lib.gz || exit 1; \
	done
	test -s $(VIEWS_DIR)/$(PNR_DESIGN).lef
	sed -i '1s|^# generated-by: .*|# Abstract of the final layout of $(PNR_DESIGN), written by make handoff|' $(VIEWS_DIR)/$(PNR_DESIGN).lef
	rm $(VIEWS_DIR)/model.sdc
	for mode in $(VIEWS_MODES); do \
	  $(PNR_FLOW) $(PNR_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/write_mode_sdc.tcl RUN_LOG_NAME_STEM=views_$$mode \
	    MODE_SDC=$(CURDIR)/constraints/tdma_$$mode.sdc MODE_SDC_OUTPUT=$(VIEWS_DIR)/mode.sdc || exit 1; \
	  sed -e 's/^\(set_driving_cell\) -library [^ ]* /\1 /' $(VIEWS_DIR)/mode.sdc \
	    > $(VIEWS_DIR)/$(PNR_DESIGN)_$$mode.sdc || exit 1; \
	  grep -q reference_pin $(VIEWS_DIR)/$(PNR_DESIGN)_$$mode.sdc || exit 1; \
	done
	rm $(VIEWS_DIR)/mode.sdc
	python3 $(CURDIR)/scripts/pin_order.py write $(PNR_RESULTS)/6_final.def --design $(PNR_DESIGN) \
	  -o $(VIEWS_DIR)/$(PNR_DESIGN)_pins.tcl

# A fast view written with both corners loaded, which the view check must
# refuse
VIEWS_BAD_DIR ?= $(CURDIR)/build/view_check_bad

.PHONY: views-both-corners
views-both-corners:
	mkdir -p $(VIEWS_BAD_DIR)
	grep -v '^set_driving_cell' $(PNR_RESULTS)/6_final.sdc > $(VIEWS_BAD_DIR)/model.sdc
	$(PNR_FLOW) $(PNR_KEEP) CORNERS='slow fast' run RUN_SCRIPT=$(CURDIR)/flow/write_handoff.tcl \
	  RUN_LOG_NAME_STEM=views_both_corners HANDOFF_CORNER=fast HANDOFF_DIR=$(VIEWS_BAD_DIR)
	rm $(VIEWS_BAD_DIR)/model.sdc
	test -s $(VIEWS_BAD_DIR)/$(PNR_DESIGN)_fast.lib
