# ============================================================================
# reduced.mk
# Revision B stages on the routed revision A
# ============================================================================

# Included after flow.mk, whose folders and command lines it uses.

# ----------------------------------------------------------------------------
# Folders and settings
# ----------------------------------------------------------------------------
# REDUCED_FROM is the results folder of the routed revision A. By default
# that is this build's own, which make brings up to date first; a copy of
# another build's folder may be named instead.
REDUCED_FROM     ?= $(RESULTS)
REDUCED_BUILD    ?= $(PROJECT_DIR)/build/flow_b
REDUCED_RESULTS   = $(REDUCED_BUILD)/results/asap7/$(DESIGN_TOP)/base
REDUCED_LOGS      = $(REDUCED_BUILD)/logs/asap7/$(DESIGN_TOP)/base
REDUCED_STAMPS    = $(REDUCED_BUILD)/stamps
REDUCED_TIMES     = $(REDUCED_BUILD)/stage_times.txt

# The strip's share of revision A's placeable area, and the target
# density of the cells once they are placed on the reduced rows
REDUCED_STRIP_SHARE  ?= 0.06
REDUCED_PLACE_DENSITY ?= 0.70

# Repair aims past zero (ps, and percent of the slew limit), to leave room
# for sign-off's own extraction, which read revision B's slack and slew
# worse than the flow did.
REDUCED_SETUP_MARGIN ?= 20
REDUCED_HOLD_MARGIN  ?= 15
REDUCED_SLEW_MARGIN  ?= 5

RUN_REDUCED = $(call LAYOUT,$(FLOW_CONFIG),$(REDUCED_BUILD)) $(FLOW_ARGS) \
              REDUCED_STRIP_SHARE=$(REDUCED_STRIP_SHARE) REDUCED_PLACE_DENSITY=$(REDUCED_PLACE_DENSITY) \
              SETUP_SLACK_MARGIN=$(REDUCED_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(REDUCED_HOLD_MARGIN) \
              SLEW_MARGIN=$(REDUCED_SLEW_MARGIN)

ifeq ($(REDUCED_FROM),$(RESULTS))
$(RESULTS)/6_final.odb: $(STAMPS)/final.done ;
endif

# $(1) step name, $(2) command
define reduced_stage
@mkdir -p $(REDUCED_STAMPS); start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REDUCED_TIMES); \
  if [ $$status -ne 0 ]; then tail -n 30 $$(ls -t $(REDUCED_LOGS)/*.log | head -1); fi; \
  exit $$status
endef

# Each stage reruns when the sum of its inputs and settings changes, as in
# the flow of revision A (flow.mk, content stamps), not when a file is only
# touched.
REDUCED_SETTINGS = $(FLOW_SETTINGS) REDUCED_STRIP_SHARE=$(REDUCED_STRIP_SHARE) \
                   REDUCED_PLACE_DENSITY=$(REDUCED_PLACE_DENSITY) SETUP_SLACK_MARGIN=$(REDUCED_SETUP_MARGIN) \
                   HOLD_SLACK_MARGIN=$(REDUCED_HOLD_MARGIN) SLEW_MARGIN=$(REDUCED_SLEW_MARGIN)

# ----------------------------------------------------------------------------
# Start: revision A's final views
# ----------------------------------------------------------------------------
# The database is the start of the ECO. The DEF and netlists are what the
# pin comparison, the equivalence check and sign-off hold revision B
# against.
REDUCED_START_INPUTS = $(addprefix $(REDUCED_FROM)/,6_final.odb 6_final.sdc 6_final.def 6_final.v \
                         1_2_yosys.v scan_chains.txt)
$(eval $(call content_stamp,start,$(REDUCED_START_INPUTS),,$(REDUCED_FROM)/6_final.odb,$(REDUCED_STAMPS)))

$(REDUCED_STAMPS)/start.done: $(REDUCED_STAMPS)/start.sum
	mkdir -p $(REDUCED_RESULTS) $(REDUCED_STAMPS)
	for view in odb sdc def v; do cp $(REDUCED_FROM)/6_final.$$view $(REDUCED_RESULTS)/a_final.$$view; done
	cp $(REDUCED_FROM)/1_2_yosys.v $(REDUCED_RESULTS)/a_synth.v
	cp $(REDUCED_FROM)/scan_chains.txt $(REDUCED_RESULTS)/scan_chains.txt
	@touch $@

# ----------------------------------------------------------------------------
# Outline cut, legalization, global route and repair
# ----------------------------------------------------------------------------
OUTLINE_B_INPUTS = $(REDUCED_RESULTS)/a_final.odb $(REDUCED_RESULTS)/a_final.sdc $(FLOW_CONFIG) \
                   $(FLOW_DIR)/reduce_outline.tcl
$(eval $(call content_stamp,outline,$(OUTLINE_B_INPUTS),$(REDUCED_SETTINGS),$(REDUCED_STAMPS)/start.done,$(REDUCED_STAMPS)))

$(REDUCED_STAMPS)/outline.done: $(REDUCED_STAMPS)/outline.sum
	$(call reduced_stage,outline,$(RUN_REDUCED) run RUN_SCRIPT=$(FLOW_DIR)/reduce_outline.tcl \
	  RUN_LOG_NAME_STEM=b_1_outline > /dev/null)
	@touch $@

GRT_B_INPUTS = $(REDUCED_RESULTS)/b_1_outline.odb $(REDUCED_RESULTS)/b_1_outline.sdc $(FLOW_CONFIG) \
               $(FLOW_DIR)/reduced_grt.tcl $(FLOW_DIR)/reroute.tcl $(REDUCED_SETTINGS_TCL)
$(eval $(call content_stamp,grt,$(GRT_B_INPUTS),$(REDUCED_SETTINGS),$(REDUCED_STAMPS)/outline.done,$(REDUCED_STAMPS)))

$(REDUCED_STAMPS)/grt.done: $(REDUCED_STAMPS)/grt.sum
	$(call reduced_stage,global-route,$(RUN_REDUCED) run RUN_SCRIPT=$(FLOW_DIR)/reduced_grt.tcl \
	  RUN_LOG_NAME_STEM=b_2_grt > /dev/null)
	@touch $@

# ----------------------------------------------------------------------------
# Detailed route, repair on extracted wires, fill
# ----------------------------------------------------------------------------
ROUTE_B_INPUTS = $(REDUCED_RESULTS)/b_2_grt.odb $(REDUCED_RESULTS)/b_2_grt.sdc $(FLOW_CONFIG) \
                 $(FLOW_DIR)/reduced_route.tcl $(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/route_repair.tcl \
                 $(FLOW_DIR)/reroute.tcl $(REDUCED_SETTINGS_TCL) $(ROUTE_SETTINGS_TCL)
$(eval $(call content_stamp,route,$(ROUTE_B_INPUTS),$(REDUCED_SETTINGS),$(REDUCED_STAMPS)/grt.done,$(REDUCED_STAMPS)))

$(REDUCED_STAMPS)/route.done: $(REDUCED_STAMPS)/route.sum
	$(call reduced_stage,detailed-route,$(RUN_REDUCED) run RUN_SCRIPT=$(FLOW_DIR)/reduced_route.tcl \
	  RUN_LOG_NAME_STEM=b_3_route > /dev/null)
	@touch $@

# ----------------------------------------------------------------------------
# Final database, DEF, netlist, parasitics and GDS
# ----------------------------------------------------------------------------
$(REDUCED_STAMPS)/final.done: $(REDUCED_STAMPS)/route.done
	$(call reduced_stage,final,$(RUN_REDUCED) do-finish > /dev/null)
	$(call reduced_stage,gds,$(RUN_REDUCED) do-gds > /dev/null)
	@touch $@

.PHONY: outline-b grt-b route-b final-b check-pins clean-flow-b
outline-b: $(REDUCED_STAMPS)/outline.done
grt-b: $(REDUCED_STAMPS)/grt.done
route-b: $(REDUCED_STAMPS)/route.done
final-b: $(REDUCED_STAMPS)/final.done

# ----------------------------------------------------------------------------
# Pins of both revisions
# ----------------------------------------------------------------------------
check-pins: final-b
	tclsh $(PROJECT_DIR)/scripts/compare_pins.tcl $(REDUCED_RESULTS)/a_final.def $(REDUCED_RESULTS)/6_final.def

clean-flow-b:
	rm -rf $(REDUCED_BUILD)
