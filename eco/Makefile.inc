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

# Revision B's partition change on A's routed partition, written to $(REVB)/flow/ntr_partition
REVB_ECO_FROM ?= $(PARTITION_FINAL)
REVB_ECO_THREADS ?= 3

.PHONY: revb-partition-eco
revb-partition-eco:
	mkdir -p $(REVB)/flow/ntr_partition
	REVB_ECO_FROM=$(REVB_ECO_FROM) REVB_ECO_OUT=$(REVB)/flow/ntr_partition SPARE_REACH=$(or $(SPARE_REACH),25) \
		openroad -no_init -no_splash -threads $(REVB_ECO_THREADS) -exit eco/partition_change.tcl \
		> $(REVB)/flow/ntr_partition/partition_change.log 2>&1; status=$$?; \
		grep "^REVB ECO\|^SPARE REACH\|Error\|ERROR" $(REVB)/flow/ntr_partition/partition_change.log; \
		[ $$status -eq 0 ] && grep -q "^REVB ECO PASS" $(REVB)/flow/ntr_partition/partition_change.log
