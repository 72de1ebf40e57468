# Revision B of the top, built in its own folder from A's final top

REVB_TOP = $(abspath $(REVB))/flow/ntr_top
REVB_TOP_FROM ?= $(FLOW_BUILD)/ntr_top/results/asap7/ntr_top/pads0_eco
REVB_TOP_PARTITION_VIEWS ?= $(abspath $(REVB))/flow/ntr_partition
REVB_TOP_THREADS ?= 4
REVB_TOP_REGION = $(shell sed -n 's/^export NTR_GRANT_REGION *= *//p' flow/ntr_top/config.mk)
HANDOFF_SOURCE_B_ntr_top ?= $(REVB_TOP)

# The flow's own steps on the top's configuration, with B's partition views
revb_top_flow = $(MAKE) --no-print-directory -C $(REVB_TOP) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(NTR_ROOT_DIR)/flow/ntr_top/config.mk \
	WORK_HOME=$(REVB_TOP)/work FLOW_VARIANT=revb RESULTS_DIR=$(REVB_TOP) \
	NUM_CORES=$(REVB_TOP_THREADS) NTR_PARTITION_VIEWS=$(abspath $(REVB_TOP_PARTITION_VIEWS)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: revb-top-synth revb-top-spares revb-top-cases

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

# Each must fail: spares sought within 5 um of the grant region, and spares
# on the placed top before its clock tree
revb-top-cases:
	mkdir -p $(BUILD)/revb_cases
	! $(MAKE) --no-print-directory revb-top-spares REVB=$(BUILD)/revb_cases/top_reach SPARE_REACH=5 \
		> $(BUILD)/revb_cases/top_reach.log 2>&1
	grep "SPARE REACH FAILED: .* within 5 um of the grant region" $(BUILD)/revb_cases/top_reach.log
	! $(MAKE) --no-print-directory revb-top-spares REVB=$(BUILD)/revb_cases/top_placed \
		REVB_TOP_SPARE_DB=$(call flow_results,ntr_top)/3_place.odb > $(BUILD)/revb_cases/top_placed.log 2>&1
	grep "flop off the clock tree" $(BUILD)/revb_cases/top_placed.log
	grep "SPARE REACH FAILED: 4 of 26 gates" $(BUILD)/revb_cases/top_placed.log
