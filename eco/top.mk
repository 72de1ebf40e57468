# Revision B of the top, built in its own folder from A's final top

REVB_TOP = $(abspath $(REVB))/flow/ntr_top
REVB_TOP_FROM ?= $(TOP_FINAL)
REVB_TOP_PARTITION_VIEWS ?= $(REVB_PARTITION)
REVB_TOP_THREADS ?= 4
REVB_TOP_REGION = $(shell sed -n 's/^export NTR_GRANT_REGION *= *//p' flow/ntr_top/config.mk)
HANDOFF_SOURCE_B_ntr_top ?= $(REVB_TOP)

# The flow's own steps on the top's configuration, with B's partition views
revb_top_flow = $(MAKE) --no-print-directory -C $(REVB_TOP) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(NTR_ROOT_DIR)/flow/ntr_top/config.mk \
	WORK_HOME=$(REVB_TOP)/work FLOW_VARIANT=revb RESULTS_DIR=$(REVB_TOP) \
	NUM_CORES=$(REVB_TOP_THREADS) NTR_PARTITION_VIEWS=$(abspath $(REVB_TOP_PARTITION_VIEWS)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: revb-top revb-top-synth revb-top-spares revb-top-eco revb-top-change revb-top-wiring revb-top-cases
revb-top: revb-top-synth revb-top-eco

# Revision B's RTL synthesised with the top's settings, for equivalence
revb-top-synth: revb-sources
	mkdir -p $(REVB_TOP)
	$(revb_top_flow) VERILOG_FILES="$$(python3 flow/rtl_files.py $(abspath $(REVB))/src ntr_top --hard ntr_partition)" \
		synth

# Free spares for each gate and flop of the top change
REVB_TOP_SPARE_DB ?= $(REVB_TOP_FROM)/6_final.odb

revb-top-spares:
	mkdir -p $(REVB)
	SPARE_DB=$(REVB_TOP_SPARE_DB) SPARE_REACH=$(or $(SPARE_REACH),25) NTR_GRANT_REGION="$(REVB_TOP_REGION)" \
		openroad -no_init -no_splash -threads 1 -exit eco/top_spare_reach.tcl \
		> $(REVB)/top_spare_reach.log 2>&1; status=$$?; cat $(REVB)/top_spare_reach.log; \
		[ $$status -eq 0 ] && grep -q "^SPARE REACH PASS" $(REVB)/top_spare_reach.log

# Revision B's grant path timed on one of A's top databases before A's
# detailed route (eco/top_slack_preview.tcl): by default the global route
# after its repair passes, from which the detailed route starts, so that a
# shortfall can still be mended in A's closure
REVB_PREVIEW_STAGE ?= 5_1_grt
REVB_PREVIEW_MARGIN ?= 0
.PHONY: revb-top-preview
revb-top-preview:
	$(call flow_make,ntr_top) run RUN_SCRIPT=$(NTR_ROOT_DIR)/eco/top_slack_preview.tcl \
		RUN_LOG_NAME_STEM=revb_preview_$(REVB_PREVIEW_STAGE) REVB_PREVIEW_DB=$(REVB_PREVIEW_STAGE).odb \
		REVB_PREVIEW_SDC=$(REVB_PREVIEW_STAGE).sdc REVB_PREVIEW_MARGIN=$(REVB_PREVIEW_MARGIN)

# The change on A's final top: the spares wired, then the touched nets
# routed with every other net held and spliced back by the partition's own
# route and splice steps, then the flow's final report and GDS. The scratch
# route takes the top's global-routing settings, which allow the overflow
# that the top keeps at the partitions' corners.
revb_top_step = $(revb_top_flow) run RUN_SCRIPT=$(NTR_ROOT_DIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=revb_$(1) \
	REVB_TOP_FROM=$(abspath $(REVB_TOP_FROM)) REVB_ECO_FROM=$(abspath $(REVB_TOP_FROM)) \
	SPARE_REACH=$(or $(SPARE_REACH),25) FASTROUTE_TCL=$(NTR_ROOT_DIR)/flow/top_grt_pre.tcl

revb-top-eco: revb-top-change
	$(call revb_top_step,partition_route)
	$(call revb_top_step,partition_splice)
	$(revb_top_flow) do-6_report do-gds
	$(MAKE) --no-print-directory revb-top-wiring

revb-top-change:
	mkdir -p $(REVB_TOP)
	$(call revb_top_step,top_change)

# Every cell and every untouched net of B's top as in A's
REVB_TOP_TOUCHED = $(REVB_TOP)/work/objects/asap7/ntr_top/revb/revb_touched_nets.txt

revb-top-wiring:
	REVB_WIRING_A=$(REVB_TOP_FROM)/6_final.odb REVB_WIRING_B=$(REVB_TOP)/6_final.odb \
		REVB_WIRING_TOUCHED=$(REVB_TOP_TOUCHED) \
		openroad -no_init -no_splash -threads 1 -exit eco/held_wiring.tcl

# Each must fail: spares sought within 5 um of the grant region, spares on
# the placed top before its clock tree, the change applied to B's top again,
# and the wiring check told that one rerouted net was untouched
revb-top-cases:
	mkdir -p $(BUILD)/revb_cases
	! $(MAKE) --no-print-directory revb-top-spares REVB=$(BUILD)/revb_cases/top_reach SPARE_REACH=5 \
		> $(BUILD)/revb_cases/top_reach.log 2>&1
	grep "SPARE REACH FAILED: .* within 5 um of the grant region" $(BUILD)/revb_cases/top_reach.log
	! $(MAKE) --no-print-directory revb-top-spares REVB=$(BUILD)/revb_cases/top_placed \
		REVB_TOP_SPARE_DB=$(call flow_results,ntr_top)/3_place.odb > $(BUILD)/revb_cases/top_placed.log 2>&1
	grep "flop off the clock tree" $(BUILD)/revb_cases/top_placed.log
	grep "SPARE REACH FAILED: 4 of 29 gates" $(BUILD)/revb_cases/top_placed.log
	! $(MAKE) --no-print-directory revb-top-change REVB=$(BUILD)/revb_cases/top_applied REVB_TOP_FROM=$(REVB_TOP) \
		> $(BUILD)/revb_cases/top_applied.log 2>&1
	grep "SPARE REACH FAILED: 0 loads of head_request in the round-robin" $(BUILD)/revb_cases/top_applied.log
	tail -n +2 $(REVB_TOP_TOUCHED) > $(BUILD)/revb_cases/top_touched_but_one.txt
	! $(MAKE) --no-print-directory revb-top-wiring \
		REVB_TOP_TOUCHED=$(abspath $(BUILD))/revb_cases/top_touched_but_one.txt \
		> $(BUILD)/revb_cases/top_wiring.log 2>&1
	grep -F "REVB WIRING FAILED: 1 untouched nets differ from A: $$(head -n 1 $(REVB_TOP_TOUCHED))" \
		$(BUILD)/revb_cases/top_wiring.log
