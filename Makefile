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

.PHONY: signoff-early-partition signoff-early-top
signoff-early: signoff-early-partition signoff-early-top

signoff-early-partition:
	signoff run signoff/ntr_partition.toml --early $(PARTITION_RESULTS)/3_place.odb -j $(THREADS) \
		--out $(BUILD)/signoff/early/ntr_partition

signoff-early-top:
	signoff run signoff/ntr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D partition=$(PARTITION_RESULTS) \
		-j $(THREADS) --out $(BUILD)/signoff/early/ntr_top

# Scan shift through every chain of the final netlists, both after their
# post-route ECO
PARTITION_FINAL = $(BUILD)/flow/ntr_partition/results/asap7/ntr_partition/eco
TOP_FINAL = $(BUILD)/flow/ntr_top/results/asap7/ntr_top/eco
SCAN_PARTITION_NETLIST ?= $(PARTITION_FINAL)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
.PHONY: check-scan
check-scan:
	python3 scripts/scan_shift.py ntr_partition $(SCAN_PARTITION_NETLIST) $(BUILD)/scan/ntr_partition \
		--threads $(THREADS)
	python3 scripts/scan_shift.py ntr_top $(SCAN_TOP_NETLIST) $(BUILD)/scan/ntr_top \
		--partition $(SCAN_PARTITION_NETLIST) --threads $(THREADS)

# Flat timing across the hierarchy and the clock trees of both levels, a
# session with one thread for each corner and mode, four side by side. Both
# read sign-off's layouts and parasitics unless told otherwise, for example
# FLAT_TOP_NETLIST=.../6_final.v FLAT_TOP_SPEF=.../6_final.spef (and the
# partition's), CLOCK_DB_ntr_top=.../6_final.odb CLOCK_SPEF=estimate.
FLAT_RUNS := flat-slow-func flat-slow-shift flat-fast-func flat-fast-shift
CLOCK_RUNS := clocks-ntr_partition-slow clocks-ntr_partition-fast clocks-ntr_top-slow clocks-ntr_top-fast
.PHONY: check-flat check-clocks $(FLAT_RUNS) $(CLOCK_RUNS)
check-flat:
	mkdir -p $(BUILD)/flat
	$(MAKE) --no-print-directory -k -j 4 $(FLAT_RUNS)

$(FLAT_RUNS): flat-%:
	FLAT_CORNER=$(word 1,$(subst -, ,$*)) FLAT_MODE=$(word 2,$(subst -, ,$*)) \
		sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(BUILD)/flat/$*.log 2>&1; \
		status=$$?; grep "^FLAT TIMING" $(BUILD)/flat/$*.log || echo "FLAT TIMING FAILED $*: see $(BUILD)/flat/$*.log"; \
		[ $$status -eq 0 ] && grep -q "^FLAT TIMING PASS" $(BUILD)/flat/$*.log

# The partition's port budgets against the delays that the routed top leaves
# each partition pin (scripts/port_budgets.tcl): at SS for the max budgets
# and at FF for the min ones, each run giving both, on sign-off's layouts.
BUDGET_RUNS := budgets-slow budgets-fast
.PHONY: check-budgets $(BUDGET_RUNS)
check-budgets:
	mkdir -p $(BUILD)/budgets
	$(MAKE) --no-print-directory -k -j 2 $(BUDGET_RUNS)

$(BUDGET_RUNS): budgets-%:
	BUDGET_CORNER=$* sta -no_splash -threads 1 -exit scripts/port_budgets.tcl > $(BUILD)/budgets/$*.log 2>&1; \
		status=$$?; grep "^PORT BUDGETS" $(BUILD)/budgets/$*.log || echo "PORT BUDGETS FAILED $*: see $(BUILD)/budgets/$*.log"; \
		[ $$status -eq 0 ] && grep -q "^PORT BUDGETS PASS" $(BUILD)/budgets/$*.log

check-clocks:
	mkdir -p $(BUILD)/clocks
	$(MAKE) --no-print-directory -k -j 4 $(CLOCK_RUNS)

$(CLOCK_RUNS): clocks-%:
	CLOCK_LEVEL=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)) \
		CLOCK_DB=$(CLOCK_DB_$(word 1,$(subst -, ,$*))) \
		openroad -no_splash -no_init -threads 1 -exit scripts/clock_report.tcl > $(BUILD)/clocks/$*.log 2>&1; \
		status=$$?; grep "^CLOCK REPORT" $(BUILD)/clocks/$*.log || echo "CLOCK REPORT FAILED $*: see $(BUILD)/clocks/$*.log"; \
		[ $$status -eq 0 ] && grep -q "^CLOCK REPORT PASS" $(BUILD)/clocks/$*.log

# The test command. The function checks run in order beside the flow's
# checks, and each of those starts once its inputs exist (flow/Makefile.inc).
# Six jobs at most run at once: the partition's flow on its 8 threads (about
# two cores in use while it places), each sign-off run on 6 and every other
# job on one. The early sign-off runs wait for the partition's placement, by
# which time the function checks have normally ended. With -k every check
# still runs when one fails, and each job's output is printed in one piece.
CI_JOBS = 6
.PHONY: ci-function
ci:
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-function ci-flow

ci-function:
	$(MAKE) --no-print-directory -j 1 THREADS=6 lint signoff-function

clean:
	rm -rf $(BUILD)/*

# Four-state reset simulation of both levels (Icarus)
.PHONY: check-reset
check-reset:
	python3 scripts/reset_sim.py --out $(BUILD)/reset

-include flow/Makefile.inc
-include model/Makefile.inc
-include eco/Makefile.inc
-include flow/handoff.mk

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

# XOR of revision B's GDS against revision A's below M1; the release sets all four
XOR_A ?=
XOR_B ?=
XOR_TOP ?=
XOR_REPORT ?=
.PHONY: check-xor
check-xor:
	@test -n "$(XOR_A)" -a -n "$(XOR_B)" -a -n "$(XOR_TOP)" -a -n "$(XOR_REPORT)" \
		|| { echo "XOR FAILED: set XOR_A, XOR_B, XOR_TOP and XOR_REPORT"; exit 1; }
	$(PYTHON_EXE) scripts/xor_below_m1.py $(XOR_A) $(XOR_B) $(XOR_TOP) $(XOR_REPORT)
