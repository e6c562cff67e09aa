# ============================================================================
# config.mk
# Flow settings of the block, by stage
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME    ?= archerfish_dir
export DESIGN_NICKNAME = $(DESIGN_NAME)
export VERILOG_FILES  ?= $(PROJECT_DIR)/rtl/*.sv
export SDC_FILE       ?= $(PROJECT_DIR)/constraints/archerfish_dir.sdc

# LVT is the primary threshold, which gives the taps, ties, fill and the
# flow's buffers. RVT and SLVT are open to synthesis and repair, SLVT within
# its 32% share of the cells.
export ASAP7_USE_VT    = LVT RVT SLVT

# Macros. The fakeregfile has no GDS of its own, so the merge must accept
# an empty cell for it.
MACRO_NAMES            = fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Two corners, so that repair sees setup at SS and hold at FF. The flow's
# default corner is the fast one; synthesis reads the slow one.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The cells barred from repair (DONT_USE_CELLS) are set in flow.mk, as the
# platform file overwrites this file's value.

export NUM_CORES      ?= 8

# The stock metrics reports cost about half a minute a stage.
export SKIP_REPORT_METRICS ?= 1

# Clock nets are estimated on M5, where the tree is routed, instead of the
# platform's 51 ohm/um mean.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is the bounding box of the plan with its north-east notch,
# scaled by one factor. Corners are snapped to the site (0.054 um) and the
# row (0.27 um), and the core lies one margin inside the die. The factor
# brings the scan netlist of the first full synthesis (94,000 cells) to 52%
# of the rows at the floorplan.
OUTLINE_SCALE   ?= 1.25
OUTLINE_WIDTH    = 211
OUTLINE_HEIGHT   = 163
NOTCH_X          = 143
NOTCH_Y          = 101
CORE_MARGIN_UM   = 1.08

OUTLINE := $(shell awk -v scale=$(OUTLINE_SCALE) -v margin=$(CORE_MARGIN_UM) ' \
  function snap(value, grid) { return int(value * scale / grid + 0.5) * grid } \
  BEGIN { width = snap($(OUTLINE_WIDTH), 0.054); height = snap($(OUTLINE_HEIGHT), 0.27); \
          notch_x = snap($(NOTCH_X), 0.054); notch_y = snap($(NOTCH_Y), 0.27); \
          printf "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f", width, height, notch_x, notch_y, \
                 width - margin, height - margin, notch_x - margin, notch_y - margin }')

DIE_WIDTH    := $(word 1,$(OUTLINE))
DIE_HEIGHT   := $(word 2,$(OUTLINE))
DIE_NOTCH_X  := $(word 3,$(OUTLINE))
DIE_NOTCH_Y  := $(word 4,$(OUTLINE))
CORE_LOW     := $(CORE_MARGIN_UM)
CORE_RIGHT   := $(word 5,$(OUTLINE))
CORE_TOP     := $(word 6,$(OUTLINE))
CORE_NOTCH_X := $(word 7,$(OUTLINE))
CORE_NOTCH_Y := $(word 8,$(OUTLINE))

# Polygons counter-clockwise from the origin; the notch is not part of
# the die.
export DIE_AREA  = 0 0 $(DIE_WIDTH) 0 $(DIE_WIDTH) $(DIE_NOTCH_Y) \
                   $(DIE_NOTCH_X) $(DIE_NOTCH_Y) $(DIE_NOTCH_X) $(DIE_HEIGHT) 0 $(DIE_HEIGHT)
export CORE_AREA = $(CORE_LOW) $(CORE_LOW) $(CORE_RIGHT) $(CORE_LOW) $(CORE_RIGHT) $(CORE_NOTCH_Y) \
                   $(CORE_NOTCH_X) $(CORE_NOTCH_Y) $(CORE_NOTCH_X) $(CORE_TOP) $(CORE_LOW) $(CORE_TOP)

# Macro rows, channels and keep-outs (floorplan.tcl)
export MACRO_HALO_UM        = 2.0
export MACRO_CHANNEL_UM     = 14.0
export MACRO_SOUTH_KEEPOUT_UM = 16.0
export DATA_ROW_NORTH_UM    = 8.0
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl

# floorplan.tcl cuts the rows round the macros and places the taps, so the
# flow's own tap step has nothing left to do.
export TAPCELL_TCL          = $(FLOW_HOME)/scripts/noop.tcl
export TAP_DISTANCE_UM      = 25

# floorplan.tcl swaps in the scan flops, when the scan scripts exist, before
# it reports the utilization.
export SCAN_SWAP_TCL        = $(wildcard $(FLOW_DIR)/scan_swap.tcl)

export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY        ?= 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the cells have a place.
ifneq ($(wildcard $(FLOW_DIR)/scan_stitch.tcl),)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
endif

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The port budgets follow the built tree, so the stage's own repair is
# skipped and cts.tcl reads the SDC again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SCAN_REORDER_TCL       = $(wildcard $(FLOW_DIR)/scan_reorder.tcl)

# Registers on port paths must stay within 30 ps of the mean arrival, so the
# tree's skew is held to that.
export CTS_ARGS               = -max_skew 30

# Hold is repaired with a margin at both corners (ps). The macros' inputs
# need about 50 ps of hold, which their Liberty states.
export HOLD_SLACK_MARGIN      ?= 10
export SETUP_SLACK_MARGIN     ?= 0

# Repair keeps the logic as synthesized. With pin swapping on, the repair
# rebuilt 742 cones of logic in run R14, and sign-off's equivalence check
# found the next state of u_rlc_data.fill_ready no longer equal to the
# synthesized netlist's.
export SKIP_PIN_SWAP          = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals on M2 to M7; M8 and M9 carry only the supply straps and pins.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# The last faults of detailed routing are routed again, and the routed
# design is then repaired on its own extraction with a margin (ps) for
# sign-off's (route_post.tcl).
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/route_post.tcl
export ROUTE_SETUP_MARGIN    ?= 15
export ROUTE_HOLD_MARGIN     ?= 10

# Where the repair ends under this setup slack (ps), the registers under it
# take their SLVT flavour. On R17 the repair left one endpoint at -2.2 ps,
# and sign-off read the routed design within 1 ps of the flow. A swap may
# spend hold down to the second figure (ps): R18 ended at 5.5 ps after its
# 22 swaps, and sign-off read 5.0 ps.
export ROUTE_FAST_REGISTER_SLACK ?= 5
export ROUTE_FAST_REGISTER_HOLD  ?= 5
export ROUTE_DONT_USE         = $(DONT_USE_CELLS)
export ROUTE_CELL_PAD         = $(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The kit's technology LEF has no antenna rules, so there is nothing to
# repair.
export SKIP_ANTENNA_REPAIR    = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Filler cells close every row before the GDS. The regfile macro has no
# GDS of its own (GDS_ALLOW_EMPTY above).
