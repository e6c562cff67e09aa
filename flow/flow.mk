# ============================================================================
# flow.mk
# Stage targets from synthesis to placement
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR ?= $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_GOAL   := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------
DESIGN_TOP   ?= archerfish_dir
RTL_SOURCES  ?= $(PROJECT_DIR)/rtl/*.sv
FLOW_SDC     ?= $(PROJECT_DIR)/constraints/archerfish_dir.sdc
FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow
FLOW_THREADS ?= 8

FLOW_CONFIG   = $(FLOW_DIR)/config.mk
SYNTH_OUT     = $(FLOW_BUILD)/synth
RESULTS       = $(FLOW_BUILD)/results/asap7/$(DESIGN_TOP)/base
LOGS          = $(FLOW_BUILD)/logs/asap7/$(DESIGN_TOP)/base
STAMPS        = $(FLOW_BUILD)/stamps
STAGE_TIMES   = $(FLOW_BUILD)/stage_times.txt

# The equivalence check compares the netlist of the last placed stage with
# the copy of the RTL that synthesis read.
EQ_TOP        = $(DESIGN_TOP)
EQ_SOURCES    = $(SYNTH_OUT)/rtl/*.sv
EQ_NETLIST    = $(RESULTS)/3_place_functional.v
EQ_STAGES     = $(SYNTH_OUT)/stages
EQ_DIR        = $(FLOW_BUILD)/equivalence

include $(PROJECT_DIR)/tools/tools.mk

# The platform file sets DONT_USE_CELLS with '=', so the full list goes on
# make's command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

FLOW_ARGS = DESIGN_NAME=$(DESIGN_TOP) SDC_FILE=$(FLOW_SDC) BLOCK_SDC_FILE=$(FLOW_SDC) NUM_CORES=$(FLOW_THREADS) \
            DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_EXTRA_ARGS)

RUN_LAYOUT = $(call LAYOUT,$(FLOW_CONFIG),$(FLOW_BUILD)) $(FLOW_ARGS)

# Settings given on make's command line, such as OUTLINE_SCALE, reach the
# flow too and count as inputs of its stages; those of the checks after
# placement, of sign-off and the views, of revision B, the build folder and
# the thread count (which NUM_CORES carries) do not.
# Names are taken from the variables' origin, since a value with spaces,
# such as SIGNOFF_ARGS="--release -j 4", splits into several words in
# MAKEOVERRIDES and would leak into the flow's settings.
FLOW_CHECK_SETTINGS = EQ_% GATE_% PICTURE_% SCAN_% TB_% SIGNOFF_% VIEW_% REVISION% REDUCED_% ROUTED_% \
                      OUTLINE_PNG OUTLINE_DEFS OUTLINE_TITLES FLOW_BUILD FLOW_THREADS
FLOW_OVERRIDES      = $(filter-out $(FLOW_CHECK_SETTINGS), \
                        $(foreach name,$(sort $(.VARIABLES)),$(if $(filter command line,$(origin $(name))),$(name))))
FLOW_SETTINGS       = $(FLOW_ARGS) $(foreach name,$(FLOW_OVERRIDES),$(name)=$(subst ',,$($(name))))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the sum of its inputs changes, not when a file is
# merely touched or an earlier stage made the same result again. The sum
# file is rewritten only when it differs, and the earlier stage is brought
# up to date before the sum is taken.
# $(1) stage, $(2) input files, $(3) settings, $(4) stage that writes the
# inputs, $(5) stamps folder if not this flow's own
define content_stamp
$(or $(5),$(STAMPS))/$(1).sum: FORCE | $(4)
	@mkdir -p $(or $(5),$(STAMPS))
	@{ for file in $(2); do [ -f $$$$file ] && sha256sum $$$$file | cut -c1-64; done; \
	   echo '$(subst $(CURDIR)/,,$(3))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Runs a step quietly and adds its time to the times file. On a failure the
# end of the newest log is shown.
# $(1) step name, $(2) command
define time_stage
@start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES); \
  if [ $$status -ne 0 ]; then tail -n 30 $$(ls -t $(SYNTH_OUT)/synth.log $(LOGS)/*.log 2>/dev/null | head -1); fi; \
  exit $$status
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_INPUTS = $(wildcard $(RTL_SOURCES)) $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))common.sdc) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(DESIGN_TOP) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)))

# Synthesis reads a copy of the sources, which the equivalence check reads
# again, so that both see the same text while the RTL moves on.
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	rm -rf $(SYNTH_OUT) && mkdir -p $(SYNTH_OUT)/rtl $(RESULTS)
	cp $(wildcard $(RTL_SOURCES)) $(SYNTH_OUT)/rtl/
	$(call time_stage,synthesis,$(call SYNTHESIZE,$(DESIGN_TOP),$(SYNTH_OUT)/rtl/*.sv,$(FLOW_SDC),$(SYNTH_OUT)) > $(SYNTH_OUT)/synth.log 2>&1)
	cp $(SYNTH_OUT)/$(DESIGN_TOP).v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call time_stage,load,$(RUN_LAYOUT) do-1_synth > /dev/null)
	@touch $@

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, taps, pins, scan flops, power grid
# ----------------------------------------------------------------------------
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOW_CONFIG) $(LAYOUT_SETTINGS_TCL) \
                   $(wildcard $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pdn.tcl \
                     $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/scan_swap.tcl)
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS),$(STAMPS)/synth.done))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(call time_stage,floorplan,$(RUN_LAYOUT) do-floorplan > /dev/null)
	@touch $@

# ----------------------------------------------------------------------------
# Placement, through global and detailed placement
# ----------------------------------------------------------------------------
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(FLOW_CONFIG) $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(FLOW_SETTINGS),$(STAMPS)/floorplan.done))

$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(call time_stage,place,$(RUN_LAYOUT) do-place > /dev/null)
	$(call time_stage,export,$(RUN_LAYOUT) run RUN_SCRIPT=$(FLOW_DIR)/export.tcl RUN_LOG_NAME_STEM=3_export > /dev/null)
	@touch $@

# ----------------------------------------------------------------------------
# Clock tree, with the SDC read again and repair on the built tree
# ----------------------------------------------------------------------------
CTS_INPUTS = $(RESULTS)/3_place.odb $(FLOW_CONFIG) $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))common.sdc) \
             $(FLOW_DIR)/cts.tcl $(wildcard $(FLOW_DIR)/scan_reorder.tcl)
$(eval $(call content_stamp,cts,$(CTS_INPUTS),$(FLOW_SETTINGS),$(STAMPS)/place.done))

$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(call time_stage,cts,$(RUN_LAYOUT) do-cts > /dev/null)
	@touch $@

# ----------------------------------------------------------------------------
# Global and detailed routing, filler cells
# ----------------------------------------------------------------------------
ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(FLOW_CONFIG) \
               $(wildcard $(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/route_post.tcl $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/reroute.tcl) \
               $(ROUTE_SETTINGS_TCL)
$(eval $(call content_stamp,route,$(ROUTE_INPUTS),$(FLOW_SETTINGS),$(STAMPS)/cts.done))

$(STAMPS)/grt.done: $(STAMPS)/route.sum
	$(call time_stage,global-route,$(RUN_LAYOUT) do-5_1_grt > /dev/null)
	@touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(call time_stage,detailed-route,$(RUN_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > /dev/null)
	@touch $@

# ----------------------------------------------------------------------------
# Final database, DEF, netlist, parasitics and GDS
# ----------------------------------------------------------------------------
$(STAMPS)/final.done: $(STAMPS)/route.done
	$(call time_stage,final,$(RUN_LAYOUT) do-finish > /dev/null)
	$(call time_stage,gds,$(RUN_LAYOUT) do-gds > /dev/null)
	@touch $@

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place cts grt route final gate picture routed-picture outline-picture flow-ci clean-flow
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

gate: place
	$(call time_stage,gate,$(RUN_LAYOUT) run RUN_SCRIPT=$(FLOW_DIR)/gate_placed.tcl RUN_LOG_NAME_STEM=3_gate)

PICTURE_PNG ?= $(FLOW_BUILD)/layout.png

picture: place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/3_place.def \
	  PICTURE_PNG=$(PICTURE_PNG) openroad -no_splash -no_init -exit $(FLOW_DIR)/picture.tcl

ROUTED_PICTURE_PNG ?= $(FLOW_BUILD)/layout_routed.png

routed-picture: final
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/6_final.def \
	  PICTURE_PNG=$(ROUTED_PICTURE_PNG) openroad -no_splash -no_init -exit $(FLOW_DIR)/picture.tcl

# Outline picture of the routed design: rows, labelled macros and pins by
# layer. OUTLINE_DEFS and OUTLINE_TITLES may list two revisions side by side.
OUTLINE_PNG    ?= $(FLOW_BUILD)/outline.png
OUTLINE_DEFS   ?= $(RESULTS)/6_final.def
OUTLINE_TITLES ?= Revision A

outline-picture: final
	klayout -zz -r $(FLOW_DIR)/outline_picture.py -rd defs="$(OUTLINE_DEFS)" -rd titles="$(OUTLINE_TITLES)" \
	  -rd lefs=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  -rd png=$(OUTLINE_PNG)

$(EQ_NETLIST): $(STAMPS)/place.done ;

flow-ci: gate equivalence

clean-flow:
	rm -rf $(FLOW_BUILD)

# Alone, this file builds the placed block; included, it leaves the default
# goal to the file that includes it.
.DEFAULT_GOAL := $(or $(FLOW_GOAL),place)
