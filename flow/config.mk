# ===========================================================================
# config.mk    layout settings of tdma for the asap7 flow
# ===========================================================================

PROJECT_DIR           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export LAYOUT_DIR     := $(PROJECT_DIR)/flow

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export PLATFORM              = asap7
export DESIGN_NAME           = tdma
export DESIGN_NICKNAME      ?= tdma

export SYNTH_NETLIST_FILES  ?= $(PROJECT_DIR)/build/synth/tdma.v
export SDC_FILE              = $(PROJECT_DIR)/constraints/tdma_func.sdc

# Synthesis maps to all three Vt flavours, RVT first.
export ASAP7_USE_VT          = RVT LVT SLVT

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

MACRO_NAMES                  = fakeram_256x128 fakeram7_64x256 fakeram_256x64 \
                               fakeregfile_64x64 fakeregfile_32x46
MACRO_LIBS                   = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS       = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS       = $(MACRO_LIBS)

# The kit ships no layout of the SRAMs and register files, only abstracts.
export GDS_ALLOW_EMPTY       = fake.*

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The SRAM views are typical only, so both corners read the same file.
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

export NUM_CORES             = 8

# The platform assigns DONT_USE_CELLS after this file is read, so the list
# overrides it. DFFHQx4 has no scan twin, and SDFH stays free for sizing.
override DONT_USE_CELLS      = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*
export DONT_USE_CELLS

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Base die, read by floorplan.tcl: 492.48 x 123.12 um (9,120 sites by 456
# rows), 4:1, sized for the netlist with four holding registers to start at
# 42.1%. The B stepping gives away FP_STRIP_B of the base height in the
# north. FP_UTILIZATION is the starting target that the floorplan check
# holds the base to. The core fills the die, pins sit on the die edge and
# the grid has no ring.
export FP_DIE_WIDTH          = 492.48
export FP_DIE_HEIGHT         = 123.12
export FP_CORE_MARGIN        = 0
export FP_STRIP_B            = 0.05
export FP_UTILIZATION        = 0.42
export FP_NORTH_STRIP       ?= 0.0
export FP_NORTH_INSET_ROWS  ?= 0

export PRE_FLOORPLAN_TCL     = $(LAYOUT_DIR)/floorplan.tcl
export FOOTPRINT_TCL         = $(LAYOUT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(LAYOUT_DIR)/scan_swap.tcl

export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 0.54
export TAPCELL_TCL           = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL               = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL          = $(LAYOUT_DIR)/supply_pins.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The port budgets follow the built tree, so the stock step's repair is left
# out and cts_post.tcl repairs after reading them again. The flow drops
# SDC_FILE before this stage, so its path goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(LAYOUT_DIR)/cts_pre.tcl
export POST_CTS_TCL          = $(LAYOUT_DIR)/cts_post.tcl
export TDMA_SDC_FILE         = $(SDC_FILE)

# dma_clk enters at the middle of the south edge and feeds a binary trunk
# of buffers along the core's middle row (clock_trunk.tcl), root first, whose
# last level are the taps. Each sink goes to the tap above its column, and
# the tree builder builds the leaves below each tap. Eight taps held the
# routed port registers of tdma within 12.7 ps of the mean but left 2.5 ps
# of setup after the ECO; four held them within 22.1 ps and left 16.7 ps.
export CLOCK_TRUNK_PORT      = dma_clk
export CLOCK_TRUNK_LEVELS    = 2
export CLOCK_TRUNK_BUFFERS   = BUFx24_ASAP7_75t_R BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R

# The SRAM clock pins leave the tree before it is built and join it after,
# each on a buffer of its own that taps the register tree SRAM_CLOCK_LEVELS
# nets up from the nearest leaf, the leaf net counting as one. Two levels
# clocked the SRAMs 24 to 43 ps after the registers' mean (slow corner), and
# their 50 ps input hold took thousands of hold cells. Four levels clock them
# 8 to 84 ps before it.
export SRAM_CLOCK_PORT       = dma_clk
export SRAM_CLOCK_LEVELS     = 4
export SRAM_CLOCK_BUFFER     = BUFx4f_ASAP7_75t_R

# A clock gate whose enable has less than CLOCK_GATE_MARGIN ps of setup after
# the stage's repair gets a buffer in front of its clock pin, where the
# registers behind it launch with CLOCK_GATE_ROOM ps to spare
# (clock_gate_delay.tcl).
export CLOCK_GATE_MARGIN     = 20
export CLOCK_GATE_ROOM       = 60
export CLOCK_GATE_DELAY_CELL = BUFx2_ASAP7_75t_R

# Delay ahead of the reset synchronizers' set pins for their removal check
# in scan shift, and ahead of the reset input of their bypass gates
export RESET_SET_DELAY_CELL  = BUFx2_ASAP7_75t_R
export RESET_SET_DELAY_CELLS = 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# M8 and M9 carry the supply mesh and need a resistance for the drop analysis.
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/layer_rc.tcl

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Hold is repaired to 10 ps, which covers the 4 to 6 ps by which flat timing
# at the top reads worse. 20 ps put hold cells on most scan paths.
export HOLD_SLACK_MARGIN     = 10

# Both revisions ship one netlist, so repair sizes, buffers and clones gates
# but rebuilds no logic.
export SKIP_PIN_SWAP         = 1
export SETUP_SLACK_MARGIN    = 0
export TNS_END_PERCENT       = 100

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------

# Margins in ps and percent of the Liberty limits. Hold keeps the margin of
# the clock-tree stage. Sign-off read setup 26 ps better than the router on
# route_06, but only 3.7 ps (tdma) and 9.0 ps (tdma_b) better at SS on the
# layouts of d67a474 (signoff_14), so setup aims at 10 ps.
export ECO_CLOCK_SKEW        = 30

# Late subtrees of the routed tree are brought forward where a port register
# lies more than CLOCK_LATE_LIMIT ps after the mean, and none of them further
# than CLOCK_LATE_WINDOW ps before it (clock_late.tcl). The window keeps 8 ps
# of the 30 ps limit for sign-off's own extraction.
export CLOCK_LATE_LIMIT      = 30
export CLOCK_LATE_WINDOW     = 22
export ECO_SETUP_MARGIN      = 10

# Setup margin of the repair where the late step changed the tree: the port
# paths into the subtrees it brings forward lose setup, and sign-off's port
# budgets differ from the flow's by a few ps.
export ECO_LATE_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN       = 10
export ECO_SLEW_MARGIN       = 10
export ECO_CAP_MARGIN        = 10
