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

# The flow's routing layers, as its own configuration sets them
flow_setting   = $$($(RUN_LAYOUT) print-$(1) | sed -n 's/^$(1): //p')
ROUTING_LAYERS = MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
                 MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER)

# Floorplan and scan targets on the placed design
check-floorplan: place
	PLACED_DESIGN=$(PLACED_DEF) \
	TECH_LEF=$(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
	SC_LEF="$(foreach vt,L R SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	ADDITIONAL_LEFS="$(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef $(PLATFORM_LEF_DIR)/fakeram_256x128.lef" \
	$(ROUTING_LAYERS) openroad -no_splash -exit scripts/check_floorplan.tcl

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
	    > $(FLOW_BUILD)/clock_report_$(REVISION)_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|corner)' $(FLOW_BUILD)/clock_report_$(REVISION)_$$corner.log || status=1; \
	done; exit $$status

# Floorplan and scan targets on the routed design, and the layers of its
# signal wires
check-layout: final
	PLACED_DESIGN=$(ROUTED_DEF) FLOORPLAN_REVISION=$(REVISION) $(LAYOUT_ENV) $(ROUTING_LAYERS) ROUTED_WIRES=1 \
	openroad -no_splash -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One revision at a time, from its routed results folder, for example
#   make views check-views REVISION=B REVISION_RESULTS=DIR VIEW_CELL=NAME
REVISION         ?= A
REVISION_RESULTS ?= $(RESULTS)
VIEW_CELL        ?= $(DESIGN)
VIEW_DIR          = build/views/$(REVISION)
VIEW_CORNERS      = SS FF
VIEW_MODES        = func shift

# The specification's output load, at which the model's output tables are
# compared with the block's own timing
VIEW_LOAD_FF      = 10

VIEW_DEF          = $(REVISION_RESULTS)/6_final.def
VIEW_SPEF         = $(REVISION_RESULTS)/6_final.spef
VIEW_FILES        = $(VIEW_DIR)/$(VIEW_CELL).gds $(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_DIR)/$(VIEW_CELL).v \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_CELL)_$(corner).lib \
                      $(VIEW_DIR)/$(VIEW_CELL)_$(corner).spef) \
                    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(VIEW_CELL)_$(mode).sdc)
VIEW_ENV          = $(LAYOUT_ENV) ROUTED_DEF=$(VIEW_DEF) SPEF=$(VIEW_SPEF) VIEW_CELL=$(VIEW_CELL)
CONSTRAINTS       = $(wildcard constraints/*.sdc)

.PHONY: views check-views check-views-faults check-abstract probe-abstract

views: $(VIEW_FILES)

# Revision A's own flow writes its results
$(addprefix $(RESULTS)/6_final.,def spef v gds): $(STAMPS)/final.done ;

$(VIEW_DIR)/$(VIEW_CELL).gds: $(REVISION_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(VIEW_CELL).v: $(REVISION_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so both corners take the same
# parasitics.
$(VIEW_DIR)/$(VIEW_CELL)_%.spef: $(VIEW_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# The abstract as written is kept beside the views, since the view check
# fails on it.
VIEW_WRITTEN_LEF = $(VIEW_DIR)/written/$(VIEW_CELL).lef

TECH_LEF_FILE    = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef
MACRO_LEF_FILES  = $(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef $(PLATFORM_LEF_DIR)/fakeram_256x128.lef

$(VIEW_DIR)/$(VIEW_CELL).lef: $(VIEW_DEF) flow/view_abstract.tcl flow/view_abstract_outline.py
	@mkdir -p $(@D) $(dir $(VIEW_WRITTEN_LEF))
	$(VIEW_ENV) VIEW_LEF=$(VIEW_WRITTEN_LEF) $(LAYOUT_SCRIPT) flow/view_abstract.tcl > $(VIEW_DIR)/lef.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/lef.log; exit 1; }
	python3 flow/view_abstract_outline.py --lef $(VIEW_WRITTEN_LEF) --def $(VIEW_DEF) --tech-lef $(TECH_LEF_FILE) \
	  --macro-lef $(MACRO_LEF_FILES) --out $@

$(VIEW_WRITTEN_LEF): $(VIEW_DIR)/$(VIEW_CELL).lef ;

# Each corner's model is written in a session of its own, because with
# several corners loaded the fast model takes figures of the slow corner.
# Arcs that miss the block's own port timing are then moved onto it.
$(VIEW_DIR)/written/$(VIEW_CELL)_%.lib: $(VIEW_DEF) $(VIEW_SPEF) $(CONSTRAINTS) flow/view_model.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) CORNER=$* LIBERTY="$(call corner_libs,$*)" SDC=constraints/func.sdc VIEW_LIBERTY=$@ \
	  $(LAYOUT_SCRIPT) flow/view_model.tcl > $(VIEW_DIR)/liberty_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/liberty_$*.log; exit 1; }

# The models as written stay beside the views, for the fault test.
VIEW_WRITTEN_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/written/$(VIEW_CELL)_$(corner).lib)
.SECONDARY: $(VIEW_WRITTEN_LIBS)

$(VIEW_DIR)/$(VIEW_CELL)_%.lib: $(VIEW_DIR)/written/$(VIEW_CELL)_%.lib $(VIEW_DIR)/check/port_timing_%.csv \
                                flow/view_model_align.py scripts/check_views.py
	python3 flow/view_model_align.py --liberty $< --port-timing $(VIEW_DIR)/check/port_timing_$*.csv \
	  --load-ff $(VIEW_LOAD_FF) --out $@ > $(VIEW_DIR)/align_$*.log
	@tail -n 1 $(VIEW_DIR)/align_$*.log

$(VIEW_DIR)/$(VIEW_CELL)_%.sdc: $(VIEW_DEF) $(VIEW_SPEF) $(CONSTRAINTS) flow/view_sdc.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) LIBERTY="$(call corner_libs,SS)" SDC=constraints/$*.sdc VIEW_SDC=$@ \
	  $(LAYOUT_SCRIPT) flow/view_sdc.tcl > $(VIEW_DIR)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/sdc_$*.log; exit 1; }

# The block's own port timing at one corner, for the model check
$(VIEW_DIR)/check/port_timing_%.csv: $(VIEW_DEF) $(VIEW_SPEF) $(CONSTRAINTS) scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) ROUTED_DEF=$(VIEW_DEF) SPEF=$(VIEW_SPEF) CORNER=$* LIBERTY="$(call corner_libs,$*)" \
	  SDC=constraints/func.sdc OUTPUT_LOAD_FF=$(VIEW_LOAD_FF) PORT_TIMING=$@ \
	  $(LAYOUT_SCRIPT) scripts/port_timing.tcl > $(VIEW_DIR)/check/port_timing_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/check/port_timing_$*.log; exit 1; }

# A trial at the chip: the router reaches every fifth signal pin of the
# abstract from ports of a die around it.
VIEW_TRIAL_STRIDE = 5
VIEW_TRIAL_PIN   ?=
# lowest y of the die in the routed DEF, in um: 8.1 for revision B
VIEW_ORIGIN_Y     = $(shell awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {for (i = 4; i <= NF; i += 4) \
                      if (low == "" || $$i < low) low = $$i} END {print low / unit}' $(VIEW_DEF))

# $(1) pin to probe, or nothing for the whole trial
abstract_trial = rm -rf $(VIEW_DIR)/trial && mkdir -p $(VIEW_DIR)/trial && \
  cd $(VIEW_DIR)/trial && TECH_LEF=$(TECH_LEF_FILE) \
  SC_LEF=$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef VIEW_LEF=$(abspath $<) VIEW_CELL=$(VIEW_CELL) \
  TRACKS_TCL=$(PLATFORM_DIR)/openRoad/make_tracks.tcl TRIAL_STRIDE=$(VIEW_TRIAL_STRIDE) TRIAL_PIN='$(1)' TRIAL_ORIGIN_Y=$(VIEW_ORIGIN_Y) \
  openroad -no_splash -threads 4 -exit $(abspath scripts/abstract_trial.tcl) > trial.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|INFO)|DRT-0073|violation type|bbox =' trial.log; exit $$status

check-abstract: $(VIEW_DIR)/$(VIEW_CELL).lef
	@$(call abstract_trial,)

# The router's own rule check on a stub from one pin out of the block, for
# a pin that the trial finds no access point on, for example
#   make probe-abstract VIEW_TRIAL_PIN='cfg_araddr[7]'
probe-abstract: $(VIEW_DIR)/$(VIEW_CELL).lef
	@$(call abstract_trial,$(VIEW_TRIAL_PIN))

VIEW_CHECK_INPUTS = $(VIEW_DIR)/$(VIEW_CELL).lef \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_CELL)_$(corner).lib \
                      $(VIEW_DIR)/check/port_timing_$(corner).csv)
# $(1) LEF, $(2) folder of the Liberty files
check_views = python3 scripts/check_views.py --lef $(1) --def $(VIEW_DEF) --tech-lef $(TECH_LEF_FILE) \
                --load-ff $(VIEW_LOAD_FF) \
                $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(2)/$(VIEW_CELL)_$(corner).lib \
                  $(VIEW_DIR)/check/port_timing_$(corner).csv)

# LEF outline and pins against the routed DEF, and each model's port
# checks, clock-to-output and minimum periods against the block's own
# timing at its corner
check-views: $(VIEW_CHECK_INPUTS)
	$(call check_views,$(VIEW_DIR)/$(VIEW_CELL).lef,$(VIEW_DIR))

# The same check on a LEF with one pin moved, on the abstract as written,
# on a model with one arc changed, on the models as written and on a fast
# model written with both corners loaded. It passes only if the check fails
# on each. The models as written hold no fault when no arc had to be moved
# onto the block's own timing, and that case is then reported as skipped.
VIEW_FAULTS = $(VIEW_DIR)/faults
VIEW_FAULT_NAMES = pin abstract arc model shared

check-views-faults: $(VIEW_CHECK_INPUTS) $(VIEW_WRITTEN_LEF) $(VIEW_WRITTEN_LIBS)
	@rm -rf $(VIEW_FAULTS) && mkdir -p $(foreach fault,$(VIEW_FAULT_NAMES),$(VIEW_FAULTS)/$(fault)/lib)
	python3 scripts/spoil_views.py --lef $(VIEW_DIR)/$(VIEW_CELL).lef --out $(VIEW_FAULTS)/pin \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_CELL)_$(corner).lib) \
	  --liberty-out $(VIEW_FAULTS)/arc/lib
	cp $(VIEW_DIR)/$(VIEW_CELL)_*.lib $(VIEW_FAULTS)/pin/lib/
	cp $(VIEW_WRITTEN_LEF) $(VIEW_FAULTS)/abstract/
	cp $(VIEW_DIR)/$(VIEW_CELL)_*.lib $(VIEW_FAULTS)/abstract/lib/
	cp $(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_FAULTS)/arc/
	cp $(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_FAULTS)/model/
	cp $(VIEW_WRITTEN_LIBS) $(VIEW_FAULTS)/model/lib/
	cp $(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_FAULTS)/shared/
	cp $(VIEW_DIR)/$(VIEW_CELL)_SS.lib $(VIEW_FAULTS)/shared/lib/
	$(VIEW_ENV) LIBERTY_SS="$(call corner_libs,SS)" LIBERTY_FF="$(call corner_libs,FF)" SDC=constraints/func.sdc \
	  VIEW_LIBERTY=$(VIEW_FAULTS)/shared/lib/$(VIEW_CELL)_FF.lib \
	  $(LAYOUT_SCRIPT) scripts/shared_session_model.tcl > $(VIEW_FAULTS)/shared/liberty.log 2>&1
	@status=0; \
	for fault in $(VIEW_FAULT_NAMES); do \
	  if [ $$fault = model ] && \
	     $(foreach corner,$(VIEW_CORNERS),cmp -s $(VIEW_DIR)/written/$(VIEW_CELL)_$(corner).lib $(VIEW_DIR)/$(VIEW_CELL)_$(corner).lib &&) true; then \
	    echo "SKIP  fault_model  the models as written are the delivered ones (no arc was moved), so they hold no fault"; \
	    continue; \
	  fi; \
	  $(call check_views,$(VIEW_FAULTS)/$$fault/$(VIEW_CELL).lef,$(VIEW_FAULTS)/$$fault/lib) \
	    > $(VIEW_FAULTS)/$$fault.log 2>&1; \
	  if [ $$? -ne 0 ]; then echo "PASS  fault_$$fault  the check failed:"; grep '^FAIL' $(VIEW_FAULTS)/$$fault.log; \
	  else echo "FAIL  fault_$$fault  the check passed a spoiled view"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# From a clean checkout: revision A to GDS and its sign-off run, then
# revision B's. Beside them, one at a time, run the checks of the project's
# own: revision B's build from A's routed database, then A's layout, clock,
# scan and reset checks, views and routing trial, then B's pin comparison,
# equivalence with A and the same checks. Sign-off runs are never run side
# by side, since each judges timing against its own time-outs. Each step
# runs even when an earlier one failed, so that one run shows every miss,
# and the target fails when any of them failed. SIGNOFF_ARGS passes options
# such as --record or -j to the sign-off command, and SIGNOFF_REVISIONS
# chooses the revisions (SIGNOFF_REVISIONS=A for revision A alone). On a
# machine of 15 cores and 47 GiB, -j 12 ran out of memory: the sign-off
# command's own process held 12.7 GiB beside twelve jobs and was stopped
# by the kernel (signoff_b2). -j 4 (signoff_ab2) and -j 6 (signoff_b2)
# ran to their verdicts, the latter with 8.9 GiB left at the least.
SIGNOFF_ARGS       ?= -j 4
SIGNOFF_REVISIONS  ?= A B
SIGNOFF_LOG         = build/signoff_$(DESIGN).log
SIGNOFF_CHECKS_LOG  = build/signoff_$(DESIGN)_checks.log
SIGNOFF_B_BUILT     = build/signoff_final_b.status
SIGNOFF_CFG_B       = signoff/$(DESIGN)_reduced.toml

SIGNOFF_CHECKS_A = "$(MAKE) --no-print-directory check-layout" \
                   "$(MAKE) --no-print-directory clock-report" \
                   "$(MAKE) --no-print-directory scan-shift" \
                   "$(MAKE) --no-print-directory xcheck-netlist" \
                   "$(MAKE) --no-print-directory views check-views" \
                   "$(MAKE) --no-print-directory check-views-faults" \
                   "$(MAKE) --no-print-directory check-abstract"
SIGNOFF_CHECKS_B = "$(MAKE) --no-print-directory check-pins" \
                   "$(MAKE) --no-print-directory equivalence-b" \
                   "$(MAKE) --no-print-directory check-layout REVISION=B ROUTED_DEF=$(REDUCED_RESULTS)/6_final.def" \
                   "$(MAKE) --no-print-directory clock-report REVISION=B ROUTED_DEF=$(REDUCED_RESULTS)/6_final.def \
                      ROUTED_SPEF=$(REDUCED_RESULTS)/6_final.spef" \
                   "$(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(REDUCED_RESULTS) SCAN_BUILD=build/scan_b" \
                   "$(MAKE) --no-print-directory xcheck-netlist SCAN_RESULTS=$(REDUCED_RESULTS) SCAN_BUILD=build/scan_b" \
                   "$(MAKE) --no-print-directory views check-views REVISION=B REVISION_RESULTS=$(REDUCED_RESULTS)" \
                   "$(MAKE) --no-print-directory check-views-faults REVISION=B REVISION_RESULTS=$(REDUCED_RESULTS)" \
                   "$(MAKE) --no-print-directory check-abstract REVISION=B REVISION_RESULTS=$(REDUCED_RESULTS)"
SIGNOFF_WITH_B   = $(filter B,$(SIGNOFF_REVISIONS))

signoff: final
	@mkdir -p build; : > $(SIGNOFF_LOG); : > $(SIGNOFF_CHECKS_LOG); rm -f $(SIGNOFF_B_BUILT); \
	{ status=0; \
	  if [ -n "$(SIGNOFF_WITH_B)" ]; then \
	    echo "== $(MAKE) final-b"; $(MAKE) --no-print-directory final-b; built=$$?; echo $$built > $(SIGNOFF_B_BUILT); \
	    [ $$built -eq 0 ] || { status=1; echo "== FAILED: $(MAKE) final-b"; }; \
	  fi; \
	  for step in $(foreach revision,$(SIGNOFF_REVISIONS),$(SIGNOFF_CHECKS_$(revision))); do \
	    echo "== $$step"; $$step; \
	    if [ $$? -ne 0 ]; then status=1; echo "== FAILED: $$step"; fi; \
	  done; exit $$status; } > $(SIGNOFF_CHECKS_LOG) 2>&1 & checks=$$!; \
	status=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  config=$(SIGNOFF_CFG); \
	  if [ $$revision = B ]; then \
	    config=$(SIGNOFF_CFG_B); \
	    while [ ! -f $(SIGNOFF_B_BUILT) ] && kill -0 $$checks 2>/dev/null; do sleep 20; done; \
	    if [ "$$(cat $(SIGNOFF_B_BUILT) 2>/dev/null)" != 0 ]; then \
	      status=1; echo "== FAILED: revision B was not built, so it has no sign-off run" | tee -a $(SIGNOFF_LOG); continue; \
	    fi; \
	  fi; \
	  echo "== signoff run $$config $(SIGNOFF_ARGS)" | tee -a $(SIGNOFF_LOG); \
	  signoff run $$config $(SIGNOFF_ARGS) 2>&1 | tee -a $(SIGNOFF_LOG); \
	  if [ $${PIPESTATUS[0]} -ne 0 ]; then status=1; echo "== FAILED: signoff run $$config" | tee -a $(SIGNOFF_LOG); fi; \
	done; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_CHECKS_LOG) | tee -a $(SIGNOFF_LOG); \
	[ "$$(grep -c '^SIGNOFF PASS' $(SIGNOFF_LOG))" -eq $(words $(SIGNOFF_REVISIONS)) ] || \
	  { status=1; echo "== not signed off: no SIGNOFF PASS for each of $(SIGNOFF_REVISIONS)"; }; \
	exit $$status

clean:
	rm -rf build/*
