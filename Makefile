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
include flow/reduced.mk
include tb/tb.mk
include model/model.mk
include tests/tests.mk

PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PLACED_DEF       = $(RESULTS)/3_place.def

# ----------------------------------------------------------------------------
# Checks that CI runs
# ----------------------------------------------------------------------------
# Sign-off's lock, design, bench, coverage and mutant checks: the testbench
# on the RTL
test:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8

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
# Checks of the routed design
# ----------------------------------------------------------------------------
ROUTED_DEF   = $(RESULTS)/6_final.def
ROUTED_SPEF  = $(RESULTS)/6_final.spef
CELL_GROUPS  = AO_%VT_@_nldm_211120.lib.gz INVBUF_%VT_@_nldm_220122.lib.gz OA_%VT_@_nldm_211120.lib.gz \
               SIMPLE_%VT_@_nldm_211120.lib.gz SEQ_%VT_@_nldm_220123.lib
# $(1) SS or FF
corner_libs  = $(foreach vt,L R SL,$(foreach group,$(CELL_GROUPS), \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst @,$(1),$(subst %,$(vt),$(group))))) \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
LAYOUT_ENV   = TECH_LEF=$(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
               SC_LEF="$(foreach vt,L R SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
               ADDITIONAL_LEFS="$(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef $(PLATFORM_LEF_DIR)/fakeram_256x128.lef"

.PHONY: clock-report check-layout

# Skew, insertion delay and port-register arrival, one corner a session
clock-report: final
	@status=0; for corner in SS FF; do \
	  libs="$(call corner_libs,SS)"; [ $$corner = FF ] && libs="$(call corner_libs,FF)"; \
	  echo "== corner $$corner"; \
	  $(LAYOUT_ENV) ROUTED_DEF=$(ROUTED_DEF) SPEF=$(ROUTED_SPEF) SDC=constraints/archerfish_dir.sdc \
	    CORNER=$$corner LIBERTY="$$libs" openroad -no_splash -exit scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|corner)' $(FLOW_BUILD)/clock_report_$$corner.log || status=1; \
	done; exit $$status

# Floorplan, scan and layer targets on the routed design
check-layout: final
	PLACED_DESIGN=$(ROUTED_DEF) $(LAYOUT_ENV) MIN_ROUTING_LAYER=M1 MAX_ROUTING_LAYER=M7 \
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
