# ============================================================================
# Makefile
# Unit tests of the transient table, SEC-DED and configuration
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
BUILD   ?= $(ROOT)/build
OUT     := $(BUILD)/table
THREADS ?= 2

VERILATOR       := verilator
VERILATOR_FLAGS := --binary --timing --assert -Wno-ZERODLY -j $(THREADS)
LINT_FLAGS      := --lint-only -Wall

PACKAGE := $(ROOT)/rtl/archerfish_pkg.sv

.PHONY: all lint secded transient_table cfg

all: lint secded transient_table cfg

# Package warnings are left out: it is linted with the whole design
lint:
	cd $(ROOT) && $(VERILATOR) $(LINT_FLAGS) --top-module secded_encode rtl/secded_encode.sv
	cd $(ROOT) && $(VERILATOR) $(LINT_FLAGS) --top-module secded_decode rtl/secded_decode.sv
	cd $(ROOT) && for entries in 16 32 48; do \
	  $(VERILATOR) $(LINT_FLAGS) -GENTRIES=$$entries --top-module transient_table rtl/transient_table.sv || exit 1; \
	done
	cd $(ROOT) && $(VERILATOR) $(LINT_FLAGS) --top-module cfg_axi rtl/cfg_axi.sv
	cd $(ROOT) && $(VERILATOR) $(LINT_FLAGS) -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module cfg_regs \
	  $(PACKAGE) rtl/cfg_regs.sv

# Verilator makes only the last folder of -Mdir
$(OUT):
	mkdir -p $@

secded: | $(OUT)
	cd $(ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_secded -Mdir $(OUT)/secded -f tests/unit/table/secded.f
	$(OUT)/secded/Vtb_secded

transient_table: | $(OUT)
	cd $(ROOT) && for entries in 16 32 48; do \
	  $(VERILATOR) $(VERILATOR_FLAGS) -GENTRIES=$$entries --top-module tb_transient_table \
	    -Mdir $(OUT)/transient_table_$$entries -f tests/unit/table/transient_table.f || exit 1; \
	  $(OUT)/transient_table_$$entries/Vtb_transient_table || exit 1; \
	done

cfg: | $(OUT)
	cd $(ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_cfg -Mdir $(OUT)/cfg -f tests/unit/table/cfg.f
	$(OUT)/cfg/Vtb_cfg
