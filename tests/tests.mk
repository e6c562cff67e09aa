# ============================================================================
# tests.mk
# Scan shift and four-state checks of a netlist
# ============================================================================

SCAN_RESULTS ?= build/flow/results/asap7/archerfish_dir/base
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_BUILD   ?= build/scan
SCAN_THREADS ?= 4
SCAN_SEED    ?= 1
SCAN_TOP     := scan_shift_tb
FLOW_HOME    ?= /opt/orfs/flow

SCAN_MACROS  := models/fakeregfile_128x64.sv models/fakeram_256x128.sv
SCAN_ICG     := models/ICGx2_ASAP7_75t_L.sv

# The C++ is compiled at -O1, because the run is a few thousand cycles and
# the build of 110,000 cells takes the time.
SCAN_VERILATOR_FLAGS := --binary --timing -j $(SCAN_THREADS) --top-module $(SCAN_TOP) \
                        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
                        -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -CFLAGS -O1

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
.PHONY: scan-shift scan-chains scan-force

# Copies of the inputs, refreshed only when they differ, so that a new
# netlist rebuilds the simulation and the same one does not
$(SCAN_BUILD)/netlist.v: scan-force
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@cmp -s $(SCAN_NETLIST) $@ || cp $(SCAN_NETLIST) $@

$(SCAN_BUILD)/scan_chains.txt: scan-force
	@test -f $(SCAN_CHAINS) || { echo "SCAN SHIFT FAIL: no chain file $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@cmp -s $(SCAN_CHAINS) $@ || cp $(SCAN_CHAINS) $@

scan-force:

$(SCAN_BUILD)/cells.sv: $(SCAN_BUILD)/netlist.v tests/scan/cell_models.tcl $(SCAN_ICG)
	env TMPDIR=/tmp PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NETLIST=$(SCAN_BUILD)/netlist.v \
	  ICG_MODEL=$(SCAN_ICG) MODELS_OUT=$@ yosys -q -c tests/scan/cell_models.tcl

$(SCAN_BUILD)/obj/V$(SCAN_TOP): $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/cells.sv $(SCAN_MACROS) $(SCAN_ICG) \
                                tests/scan/scan_shift_tb.sv
	rm -rf $(SCAN_BUILD)/obj
	verilator $(SCAN_VERILATOR_FLAGS) -Mdir $(SCAN_BUILD)/obj $(SCAN_BUILD)/cells.sv $(SCAN_ICG) \
	  $(SCAN_MACROS) $(SCAN_BUILD)/netlist.v tests/scan/scan_shift_tb.sv > $(SCAN_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(SCAN_BUILD)/verilator.log; echo "SCAN SHIFT FAIL: the simulation did not build"; exit 1; }

# Chain file against the netlist: every scan flop once, balanced lengths,
# no reset synchronizer, chain 15 on cfg_clk alone
scan-chains: $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/scan_chains.txt
	tclsh tests/scan/check_chains.tcl $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/scan_chains.txt

# The simulation runs even when the chain file check fails, so that both
# verdicts are seen
scan-shift: $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/scan_chains.txt $(SCAN_BUILD)/obj/V$(SCAN_TOP)
	@tclsh tests/scan/check_chains.tcl $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/scan_chains.txt \
	  > $(SCAN_BUILD)/scan_chains.log 2>&1; \
	  chains=$$?; tail -22 $(SCAN_BUILD)/scan_chains.log; \
	  $(SCAN_BUILD)/obj/V$(SCAN_TOP) +chains=$(SCAN_BUILD)/scan_chains.txt \
	    +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(SCAN_BUILD)/scan_shift.log 2>&1; \
	  shift=$$?; grep -v '^- ' $(SCAN_BUILD)/scan_shift.log | tail -22; \
	  if [ $$chains -ne 0 ]; then echo "SCAN SHIFT FAIL: the chain file does not match the netlist"; exit 1; fi; \
	  test $$shift -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/scan_shift.log

# ----------------------------------------------------------------------------
# Four-state reset check on the netlist
# ----------------------------------------------------------------------------
# The testbench of the RTL check, on the netlist with the same cell models.
# Every flop starts unknown, and no reset value can hide behind an if of
# the RTL.
XCHECK_FILES := tb/archerfish_tb_if.sv tb/archerfish_dir_xcheck.sv

.PHONY: xcheck-netlist

xcheck-netlist: $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/cells.sv
	printf '%s\n' $(SCAN_BUILD)/cells.sv $(SCAN_ICG) $(SCAN_MACROS) $(SCAN_BUILD)/netlist.v $(XCHECK_FILES) \
	  > $(SCAN_BUILD)/xcheck.f
	$(call SIMULATE,$(SCAN_BUILD)/xcheck.f,archerfish_dir_xcheck,1,) > $(SCAN_BUILD)/xcheck.log 2>&1; \
	  grep -E 'unknown|XCHECK' $(SCAN_BUILD)/xcheck.log; \
	  test "$$(grep -v '^- ' $(SCAN_BUILD)/xcheck.log | grep -c 'XCHECK PASS')" -eq 1 \
	    && ! grep -q 'XCHECK FAIL' $(SCAN_BUILD)/xcheck.log
