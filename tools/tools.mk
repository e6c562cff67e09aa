# ============================================================================
# tools.mk
# Command lines of the four design tools
# ============================================================================

ifndef TOOLS_DIR
TOOLS_GOAL  := $(.DEFAULT_GOAL)
TOOLS_DIR   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR ?= $(patsubst %/,%,$(dir $(TOOLS_DIR)))
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

GATESYN  ?= gatesyn
LAYPNR   ?= $(shell command -v laypnr)
POPPY    ?= poppy
EQCHECK  ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------
# Slow-corner libraries, LVT first, then RVT and SLVT, then the macros.
SYNTH_VTS        = L R SL
SYNTH_LIB_GROUPS = AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz \
                   OA_%VT_SS_nldm_211120.lib.gz SIMPLE_%VT_SS_nldm_211120.lib.gz \
                   SEQ_%VT_SS_nldm_220123.lib
SYNTH_LIBS       = $(foreach vt,$(SYNTH_VTS),$(foreach group,$(SYNTH_LIB_GROUPS), \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
SYNTH_LIBS      += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SYNTH_LEFS       = $(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Plain flops go to DFFHQN*, which the scan swap turns into SDFH*. The
# Q-output DFFHQx4 has no scan twin. Scan flops and clock gates come only
# from the scan swap and the RTL's wrappers.
SYNTH_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
                   DHLx* DLLx*

SYNTH_EFFORT     ?= high
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_THREADS    ?= 8

# $(1) top, $(2) sources, $(3) SDC, $(4) output folder
SYNTHESIZE = env DESIGN_NAME=$(1) VERILOG_FILES="$(2)" SDC_FILE=$(3) SYNTH_DIR=$(4) \
               RTL_DIR=$(PROJECT_DIR)/rtl SDC_HELPER_DIR=/opt/signoff PLATFORM_DIR=$(PLATFORM_DIR) \
               SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
               TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SC_LEF="$(SYNTH_LEFS)" \
               SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_THREADS=$(SYNTH_THREADS) \
               $(GATESYN) $(TOOLS_DIR)/synth.tcl

# Cell usage by unit, from a run that keeps each module's cells apart
SIZE_DIR ?= $(PROJECT_DIR)/build/size

.PHONY: size-report
size-report:
	rm -rf $(SIZE_DIR)
	SYNTH_BY_UNIT=1 $(call SYNTHESIZE,archerfish_dir,$(PROJECT_DIR)/rtl/*.sv,$(PROJECT_DIR)/constraints/archerfish_dir.sdc,$(SIZE_DIR)) \
	  > $(SIZE_DIR).log 2>&1 || { tail -20 $(SIZE_DIR).log; exit 1; }
	python3 $(PROJECT_DIR)/scripts/unit_size.py $(SIZE_DIR)/archerfish_dir.v archerfish_dir | tee $(SIZE_DIR)/units.txt

# ----------------------------------------------------------------------------
# Layout (laypnr under OpenROAD-flow-scripts)
# ----------------------------------------------------------------------------
# $(1) flow configuration, $(2) work folder; stage targets follow.
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
           FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) YOSYS_EXE=/bin/false \
           LAYOUT_SETTINGS_TCL=$(LAYOUT_SETTINGS_TCL) REDUCED_SETTINGS_TCL=$(REDUCED_SETTINGS_TCL) \
           ROUTE_SETTINGS_TCL=$(ROUTE_SETTINGS_TCL)

# Repair settings that the floorplan stores in the database, those of the
# revision B stages and those of the repair on the routed design
LAYOUT_SETTINGS_TCL  = $(TOOLS_DIR)/layout_settings.tcl
REDUCED_SETTINGS_TCL = $(TOOLS_DIR)/reduced_settings.tcl
ROUTE_SETTINGS_TCL   = $(TOOLS_DIR)/route_settings.tcl

# A script on a saved database
LAYOUT_SCRIPT = $(LAYPNR) -no_splash -exit

# ----------------------------------------------------------------------------
# Simulation (Poppy)
# ----------------------------------------------------------------------------
# $(1) file list, $(2) top, $(3) seed, $(4) further options
SIMULATE = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)

# Verilator's options and C++ harnesses, for the tests that sign-off runs
# in Verilator too.
VERILATE = $(POPPY) verilate

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------
# The reference is the RTL as word-level cells. The candidate is the last
# netlist of the placed flow, without taps, and the scan outputs leave both,
# since the RTL ties them off and the chains drive them only after
# stitching. scan_en and test_mode are held at 0, as in the functional mode.
# Where the RTL leaves a value open (an x, an undriven net, a full or
# parallel case), the netlist may take any value there; the findings file
# lists each place.
EQ_TOP        ?= archerfish_dir
EQ_SOURCES    ?= $(PROJECT_DIR)/rtl/*.sv
EQ_NETLIST    ?= $(PROJECT_DIR)/build/flow/results/asap7/archerfish_dir/base/3_place_functional.v
EQ_STAGES     ?= $(PROJECT_DIR)/build/flow/synth/stages
EQ_DIR        ?= $(PROJECT_DIR)/build/flow/equivalence
EQ_LIBS        = $(foreach vt,$(SYNTH_VTS),$(foreach group,$(SYNTH_LIB_GROUPS), \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQ_WALL_S     ?= 600

# Both resets pass two synchronizer stages before they reach the logic.
EQ_RESET_CYCLES ?= 4

.PHONY: eqcheck equivalence
eqcheck equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(EQ_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --ignore-assertions \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v \
	  -I $(PROJECT_DIR)/rtl $(wildcard $(EQ_SOURCES))
	cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQ_TOP)'"; \
	  echo "verilog_design2_top: '$(EQ_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "threads: 8"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

comma := ,

# Revision B against revision A: both are routed netlists of the same
# scan netlist, so registers pair by name and the scan ports stay in. The
# macros are compared at their pins.
EQ_B_GOLDEN  ?= $(PROJECT_DIR)/build/flow_b/results/asap7/archerfish_dir/base/a_final.v
EQ_B_NETLIST ?= $(PROJECT_DIR)/build/flow_b/results/asap7/archerfish_dir/base/6_final.v
EQ_B_DIR     ?= $(PROJECT_DIR)/build/flow_b/equivalence

.PHONY: equivalence-b
equivalence-b: final-b
	rm -rf $(EQ_B_DIR) && mkdir -p $(EQ_B_DIR)/in
	cp $(EQ_B_GOLDEN) $(EQ_B_DIR)/in/golden.v
	cp $(EQ_B_NETLIST) $(EQ_B_DIR)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(EQ_TOP)'"; \
	  echo "verilog_design2_top: '$(EQ_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "threads: 4"; } > $(EQ_B_DIR)/job.yaml
	cd $$(realpath $(EQ_B_DIR)) && $(EQCHECK) --config job.yaml

.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(EQCHECK) --version
	@$(POPPY) --version

# Including this file leaves the default goal to the file that includes it.
.DEFAULT_GOAL := $(TOOLS_GOAL)

endif
