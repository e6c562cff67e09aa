# ============================================================================
# Makefile
# Unit tests of the transient table, SEC-DED and configuration
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/table
THREADS ?= 4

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

secded:
	cd $(ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_secded -Mdir $(BUILD)/secded -f tests/unit/table/secded.f
	$(BUILD)/secded/Vtb_secded

transient_table:
	cd $(ROOT) && for entries in 16 32 48; do \
	  $(VERILATOR) $(VERILATOR_FLAGS) -GENTRIES=$$entries --top-module tb_transient_table \
	    -Mdir $(BUILD)/transient_table_$$entries -f tests/unit/table/transient_table.f || exit 1; \
	  $(BUILD)/transient_table_$$entries/Vtb_transient_table || exit 1; \
	done

cfg:
	cd $(ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_cfg -Mdir $(BUILD)/cfg -f tests/unit/table/cfg.f
	$(BUILD)/cfg/Vtb_cfg
