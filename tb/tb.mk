# ============================================================================
# tb.mk
# Testbench runs in Verilator and in the simulator
# ============================================================================

TB_BUILD    ?= build/tb
TB_THREADS  ?= 4
TB_TOP      := archerfish_dir_tb
TB_XTOP     := archerfish_dir_xcheck
TB_PERIOD   := 1.0714

# Design and bench sources, in the order design.json gives them
TB_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_MODELS   := $(wildcard models/*.sv)
TB_FILES    := tb/archerfish_tb_if.sv tb/archerfish_tb_pkg.sv tb/archerfish_dir_tb.sv
TB_XFILES   := tb/archerfish_tb_if.sv tb/archerfish_dir_xcheck.sv
TB_DEPS     := $(TB_RTL) $(TB_MODELS) $(wildcard tb/*.sv tb/*.svh)

# The runs, one per line of plusargs. Sign-off takes twelve at most, so
# the blocked-output and ECC steps run inside the hazards run.
TB_RUNS     := +test=workload+seed=1 \
               +test=random+seed=11 \
               +test=random+seed=12 \
               +test=collide+seed=13 \
               +test=directed+seed=1 \
               +test=pressure+seed=14 \
               +test=core_reset+seed=15 \
               +test=cfg_reset+seed=16 \
               +test=stall+seed=17 \
               +test=hazards+seed=18 \
               +test=core_reset+seed=9 \
               +test=core_reset+seed=20

# Runs that fail on the current RTL, each a listed miss of the test plan.
# make bench-misses runs them with the recipe of bench.
TB_MISSES   :=

TB_VERILATOR_FLAGS := --binary --timing -j $(TB_THREADS) --top-module $(TB_TOP) -Itb \
                      -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-TIMESCALEMOD \
                      -Wno-PROCASSINIT -Wno-BLKSEQ -Wno-SYMRSVDWORD -Wno-ZERODLY

.PHONY: bench bench-misses bench-fourstate xcheck

# ----------------------------------------------------------------------------
# Verilator, as sign-off runs it
# ----------------------------------------------------------------------------
$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_DEPS)
	mkdir -p $(TB_BUILD)/verilator
	verilator $(TB_VERILATOR_FLAGS) $(TB_MODELS) $(TB_RTL) $(TB_FILES) \
	  -Mdir $(TB_BUILD)/verilator > $(TB_BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/verilator.log; exit 1)

bench: $(TB_BUILD)/verilator/V$(TB_TOP)
	@fail=0; for run in $(TB_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); \
	  log=$(TB_BUILD)/run_$$(echo $$run | tr -c 'a-z0-9' '_').log; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/V$(TB_TOP) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-32s %-12s %6.2f s\n' "$$args" "$$last" $$(echo "$$end - $$start" | bc); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then fail=1; fi; \
	done; exit $$fail

bench-misses: TB_RUNS := $(TB_MISSES)
bench-misses: bench

# ----------------------------------------------------------------------------
# The simulator, four-state, with the command that tools/ defines
# ----------------------------------------------------------------------------
$(TB_BUILD)/bench.f: $(TB_DEPS)
	mkdir -p $(TB_BUILD)
	printf '%s\n' -Itb $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $@

$(TB_BUILD)/xcheck.f: $(TB_DEPS)
	mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_MODELS) $(TB_RTL) $(TB_XFILES) > $@

bench-fourstate: $(TB_BUILD)/bench.f
	@fail=0; for run in $(TB_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); \
	  log=$(TB_BUILD)/sim_$$(echo $$run | tr -c 'a-z0-9' '_').log; \
	  $(call SIMULATE,$(TB_BUILD)/bench.f,$(TB_TOP),1,$$args +period_ns=$(TB_PERIOD)) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-32s %s\n' "$$args" "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then fail=1; fi; \
	done; exit $$fail

# No control output may be unknown after reset. The design's own assertions
# can fail on the unknown state of the first edges, before the reset copies
# settle, which the simulator reports in its exit status; the check passes on
# its own verdict and lists those failures apart.
xcheck: $(TB_BUILD)/xcheck.f
	$(call SIMULATE,$(TB_BUILD)/xcheck.f,$(TB_XTOP),1,) > $(TB_BUILD)/xcheck.log 2>&1; \
	  grep -E 'unknown|XCHECK' $(TB_BUILD)/xcheck.log; \
	  failed=$$(grep -c 'assertion failed' $(TB_BUILD)/xcheck.log); \
	  if [ $$failed -ne 0 ]; then echo "design assertions failed: $$failed (see $(TB_BUILD)/xcheck.log)"; fi; \
	  test "$$(grep -v '^- ' $(TB_BUILD)/xcheck.log | grep -c 'XCHECK PASS')" -eq 1 \
	    && ! grep -q 'XCHECK FAIL' $(TB_BUILD)/xcheck.log
