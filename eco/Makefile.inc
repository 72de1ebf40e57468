# Revision B: the frozen sources copied and patched, and their benches

REVB ?= $(BUILD)/revb
REVB_TREES := rtl model tb designs
REVB_PATCHES ?= $(sort $(wildcard eco/*.patch))

.PHONY: revb-sources revb-bench-partition revb-bench-top revb-spares revb-cases

# A's sources stay as they are. Every hunk must apply with its whole context,
# so a patch written against other sources stops the copy.
revb-sources:
	rm -rf $(REVB)/src
	mkdir -p $(REVB)/src
	cp -R $(REVB_TREES) $(REVB)/src/
	for patch in $(REVB_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(REVB)/src -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
			|| { echo "REVB SOURCES FAILED: $$patch does not apply"; exit 1; }; \
	done
	for level in ntr_partition ntr_top; do \
		sed -e 's#"\(rtl\|model\|tb\)/#"$(REVB)/src/\1/#' $(REVB)/src/designs/$$level.json \
			> $(REVB)/$$level.json || exit 1; \
	done

revb-bench-partition: revb-sources
	eco/run_bench.sh $(abspath $(REVB)/src) ntr_partition $(abspath $(REVB)/bench/ntr_partition) \
		$(MACRO_MODELS) $(CELL_MODELS)

revb-bench-top: revb-sources
	eco/run_bench.sh $(abspath $(REVB)/src) ntr_top $(abspath $(REVB)/bench/ntr_top) \
		$(MACRO_MODELS) $(CELL_MODELS)

# Free spares for each gate of the partition change on A's routed partition
REVB_SPARE_DB ?= $(PARTITION_FINAL)/6_final.odb

revb-spares:
	mkdir -p $(REVB)
	SPARE_DB=$(REVB_SPARE_DB) SPARE_REACH=$(or $(SPARE_REACH),25) openroad -no_init -no_splash -threads 1 -exit eco/spare_reach.tcl \
		> $(REVB)/spare_reach.log 2>&1; status=$$?; cat $(REVB)/spare_reach.log; \
		[ $$status -eq 0 ] && grep -q "^SPARE REACH PASS" $(REVB)/spare_reach.log

# Each must fail: a patch whose context is not in the sources, the partition
# bench of revision B on revision A's RTL, and spares sought within 5 um
revb-cases:
	mkdir -p $(BUILD)/revb_cases
	! $(MAKE) --no-print-directory revb-sources REVB=$(BUILD)/revb_cases/stale \
		REVB_PATCHES="eco/partition_rtl.patch tests/cases/revb_stale_hunk.patch" \
		> $(BUILD)/revb_cases/stale.log 2>&1
	grep "REVB SOURCES FAILED: tests/cases/revb_stale_hunk.patch" $(BUILD)/revb_cases/stale.log
	! $(MAKE) --no-print-directory revb-bench-partition REVB=$(BUILD)/revb_cases/revision_a_rtl \
		REVB_PATCHES="eco/reference_model.patch eco/partition_bench.patch" \
		> $(BUILD)/revb_cases/revision_a_rtl.log 2>&1
	grep "REVB BENCH FAILED ntr_partition" $(BUILD)/revb_cases/revision_a_rtl.log
	! $(MAKE) --no-print-directory revb-spares REVB=$(BUILD)/revb_cases/reach SPARE_REACH=5 \
		> $(BUILD)/revb_cases/reach.log 2>&1
	grep "SPARE REACH FAILED: .* within 5 um" $(BUILD)/revb_cases/reach.log

# Revision B's partition, built in its own folder from A's routed partition.
# The flow's own steps are run there with the partition's configuration, so
# that synthesis, the final report and the GDS are made as A's were.
REVB_PARTITION = $(abspath $(REVB))/flow/ntr_partition
REVB_ECO_FROM ?= $(PARTITION_FINAL)
REVB_ECO_THREADS ?= 4

revb_flow = $(MAKE) --no-print-directory -C $(REVB_PARTITION) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(NTR_ROOT_DIR)/flow/ntr_partition/config.mk \
	WORK_HOME=$(REVB_PARTITION)/work FLOW_VARIANT=revb RESULTS_DIR=$(REVB_PARTITION) \
	NUM_CORES=$(REVB_ECO_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: revb-partition-synth
revb-partition-synth: revb-sources
	mkdir -p $(REVB_PARTITION)
	$(revb_flow) VERILOG_FILES="$$(python3 flow/rtl_files.py $(abspath $(REVB))/src ntr_partition)" synth

# The change on A's routed partition, in four steps: the spares wired and the
# touched nets unrouted, those nets routed in a scratch session with every
# other net held, their wires put back, and the flow's final report and GDS.
revb_eco_step = $(revb_flow) run RUN_SCRIPT=$(NTR_ROOT_DIR)/eco/partition_$(1).tcl RUN_LOG_NAME_STEM=revb_$(1) \
	REVB_ECO_FROM=$(abspath $(REVB_ECO_FROM)) SPARE_REACH=$(or $(SPARE_REACH),25)

.PHONY: revb-partition-eco revb-partition-change revb-partition-wiring
revb-partition-eco: revb-partition-change
	$(call revb_eco_step,route)
	$(call revb_eco_step,splice)
	$(revb_flow) do-6_report do-gds
	$(MAKE) --no-print-directory revb-partition-wiring

revb-partition-change:
	mkdir -p $(REVB_PARTITION)
	$(call revb_eco_step,change)

# B's partition from its patched sources and A's routed partition
.PHONY: revb-partition
revb-partition: revb-partition-synth revb-partition-eco

# B's partition views for B's top (LEF, Liberty at each corner), one corner a
# session as A's are written (partition-abstract), into B's partition folder
.PHONY: revb-partition-views
revb-partition-views:
	for corner in slow typical fast; do \
		$(revb_flow) run RUN_SCRIPT=$(NTR_ROOT_DIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			NTR_CORNER=$$corner NTR_ABSTRACT_STAGE=6_final || exit 1; \
	done

# Every cell and every untouched net of B as in A
REVB_TOUCHED = $(REVB_PARTITION)/work/objects/asap7/ntr_partition/revb/revb_touched_nets.txt

revb-partition-wiring:
	REVB_WIRING_A=$(REVB_ECO_FROM)/6_final.odb REVB_WIRING_B=$(REVB_PARTITION)/6_final.odb \
		REVB_WIRING_TOUCHED=$(REVB_TOUCHED) \
		openroad -no_init -no_splash -threads 1 -exit eco/held_wiring.tcl

# Each must fail on revision B's built partition: the change applied a second
# time, where the loads it moves are no longer on their old nets, and the
# wiring check told that one rerouted net was untouched
.PHONY: revb-partition-cases
revb-partition-cases:
	mkdir -p $(BUILD)/revb_cases
	! $(MAKE) --no-print-directory revb-partition-change REVB=$(BUILD)/revb_cases/applied \
		REVB_ECO_FROM=$(REVB_PARTITION) > $(BUILD)/revb_cases/applied.log 2>&1
	grep "REVB ECO FAILED: 0 loads of" $(BUILD)/revb_cases/applied.log
	tail -n +2 $(REVB_TOUCHED) > $(BUILD)/revb_cases/touched_but_one.txt
	! $(MAKE) --no-print-directory revb-partition-wiring REVB_TOUCHED=$(abspath $(BUILD))/revb_cases/touched_but_one.txt \
		> $(BUILD)/revb_cases/wiring.log 2>&1
	grep -F "REVB WIRING FAILED: 1 untouched nets differ from A: $$(head -n 1 $(REVB_TOUCHED))" \
		$(BUILD)/revb_cases/wiring.log

include eco/top.mk
