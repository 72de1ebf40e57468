# Avellanedo-NTR build and check targets

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
VERILATOR ?= verilator
PYTHON_EXE ?= python3

PARTITION_FILES := $(shell python3 flow/rtl_files.py . ntr_partition)
TOP_FILES := $(shell python3 flow/rtl_files.py . ntr_top)
MACRO_MODELS := tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_128x64.v tb/macros/fakeram7_64x256.v
CELL_MODELS := tb/cells/ICGx1_ASAP7_75t_R.v

.PHONY: all lint ci signoff-function signoff-early model clean

all: lint

# RTL lint
lint:
	$(VERILATOR) --lint-only -Wall -Wno-MULTITOP $(PARTITION_FILES) $(MACRO_MODELS) $(CELL_MODELS) --top-module ntr_partition
	$(VERILATOR) --lint-only -Wall -Wno-MULTITOP $(TOP_FILES) $(MACRO_MODELS) $(CELL_MODELS) --top-module ntr_top

# sign-off groups that need only the sources
signoff-function:
	signoff run signoff/ntr_partition.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(BUILD)/signoff/function/ntr_partition
	signoff run signoff/ntr_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(BUILD)/signoff/function/ntr_top

# constraints and taps of each level before routing: the placed partition and the top's netlist
PARTITION_RESULTS = $(BUILD)/flow/ntr_partition/results/asap7/ntr_partition/base
TOP_RESULTS = $(BUILD)/flow/ntr_top/results/asap7/ntr_top/base

signoff-early:
	signoff run signoff/ntr_partition.toml --early $(PARTITION_RESULTS)/3_place.odb -j $(THREADS) \
		--out $(BUILD)/signoff/early/ntr_partition
	signoff run signoff/ntr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(THREADS) \
		--out $(BUILD)/signoff/early/ntr_top

# The test command. The partition is placed for its floorplan check and its
# views, which the top's synthesis needs for its early check.
ci: lint signoff-function partition-ci partition-abstract top-constraints signoff-early check-cases

clean:
	rm -rf $(BUILD)/*

-include flow/Makefile.inc
-include model/Makefile.inc

# Placement pictures for runs/, from the placed databases
PICTURE_STAGE ?= 3_place
.PHONY: pictures
pictures:
	mkdir -p $(BUILD)/pictures
	for level in ntr_partition ntr_top; do \
		LAYOUT_DB=$(BUILD)/flow/$$level/results/asap7/$$level/base/$(PICTURE_STAGE).odb \
		LAYOUT_BOXES=$(BUILD)/pictures/$$level.boxes \
		openroad -no_splash -exit scripts/layout_boxes.tcl || exit 1; \
	done
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/pictures/ntr_partition.boxes runs/partition_placement.png 700
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/pictures/ntr_top.boxes runs/top_placement.png 1200

# Congestion of the placed top at global route (the report file appears only with overflow)
.PHONY: congestion-top
congestion-top:
	mkdir -p $(BUILD)/congestion
	ROUTE_DB=$(TOP_RESULTS)/3_place.odb ROUTE_TOP_LAYER=M7 ROUTE_REPORT=$(BUILD)/congestion/ntr_top.rpt \
		openroad -no_splash -threads $(THREADS) -exit scripts/global_route.tcl | tee $(BUILD)/congestion/ntr_top.log
