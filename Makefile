# ============================================================================
# Makefile
# Build, test and sign-off targets of Archerfish-DIR
# ============================================================================

SHELL        := /bin/bash
DESIGN       := archerfish_dir
SIGNOFF_CFG  := signoff/$(DESIGN).toml

.PHONY: all test model early check-floorplan signoff clean

all: place

# Tool commands, flow stages, testbench and models
include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include model/model.mk

PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PLACED_DEF       = $(RESULTS)/3_place.def

# ----------------------------------------------------------------------------
# Checks that CI runs
# ----------------------------------------------------------------------------
# Sign-off's lock, design, bench and mutant checks: the testbench on the RTL
test:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants -j 8

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF)

# Floorplan and scan targets on the placed design
check-floorplan: place
	PLACED_DESIGN=$(PLACED_DEF) \
	TECH_LEF=$(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
	SC_LEF="$(foreach vt,L R SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	ADDITIONAL_LEFS="$(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef $(PLATFORM_LEF_DIR)/fakeram_256x128.lef" \
	MIN_ROUTING_LAYER=M1 MAX_ROUTING_LAYER=M7 \
	openroad -no_splash -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# The flow stops after placement for now, so the layout checks of this run
# fail until the clock tree, routing and GDS stages are written.
signoff: place
	signoff run $(SIGNOFF_CFG)

clean:
	rm -rf build/*
