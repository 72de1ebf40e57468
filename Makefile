# Avellanedo-NTR build and check targets

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
VERILATOR ?= verilator

PARTITION_FILES := $(shell cat rtl/partition/files.f 2>/dev/null)
TOP_FILES := $(shell cat rtl/top/files.f 2>/dev/null)
MACRO_MODELS := tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_128x64.v tb/macros/fakeram7_64x256.v
CELL_MODELS := tb/cells/ICGx1_ASAP7_75t_R.v

.PHONY: all lint ci check-bench signoff-function signoff-early model clean

all: lint

# RTL lint
lint:
	$(VERILATOR) --lint-only -Wall -Wno-MULTITOP $(PARTITION_FILES) $(MACRO_MODELS) $(CELL_MODELS) --top-module ntr_partition
	$(VERILATOR) --lint-only -Wall -Wno-MULTITOP $(TOP_FILES) $(MACRO_MODELS) $(CELL_MODELS) --top-module ntr_top

# sign-off groups that need only the sources
signoff-function:
	signoff run signoff/ntr_partition.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function/ntr_partition
	signoff run signoff/ntr_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function/ntr_top

ci: lint signoff-function

clean:
	rm -rf $(BUILD)/*

-include flow/Makefile.inc
-include model/Makefile.inc
