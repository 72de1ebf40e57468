# Hand-off views of both levels in each revision, included by the top Makefile

HANDOFF ?= $(BUILD)/handoff
HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_REVISIONS ?= A B
HANDOFF_LEVELS := ntr_partition ntr_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_THREADS ?= 4

# Sources
# Revision A's final databases are those of the ECO variant that sign-off
# reads. Revision B's partition and top are each built in a folder of their
# own (make revb-partition-eco and revb-top-eco), the ones that their sign-off
# configurations read.
# HANDOFF_SOURCE_<revision>_<level> names another folder, and
# HANDOFF_DB_, HANDOFF_GDS_ and HANDOFF_SDC_<revision>_<level> single files.
HANDOFF_VARIANT_A ?= $(ECO_VARIANT)
HANDOFF_SOURCE_B_ntr_partition ?= $(REVB_PARTITION)
handoff_source = $(or $(HANDOFF_SOURCE_$(1)_$(2)),$(FLOW_BUILD)/$(2)/results/asap7/$(2)/$(HANDOFF_VARIANT_$(1)))
handoff_input = $(or $(HANDOFF_$(3)_$(1)_$(2)),$(call handoff_source,$(1),$(2))/$(4))
handoff_db = $(call handoff_input,$(1),$(2),DB,6_final.odb)
handoff_gds = $(call handoff_input,$(1),$(2),GDS,6_final.gds)
handoff_sdc = $(call handoff_input,$(1),$(2),SDC,6_final.sdc)

# The top's views are written on the partition's views of the same revision.
# Its configuration gives the partition's Liberty at the slow and fast corners
# only, so the typical one is named here.
handoff_top_libs = NTR_PARTITION_VIEWS=$(HANDOFF_DIR)/$(1)_ntr_partition \
	NTR_TYPICAL_MACRO_LIBS='$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
		$(HANDOFF_DIR)/$(1)_ntr_partition/ntr_partition_typical.lib'

# One OpenROAD session for each corner: revision, level, corner
handoff_session = $(MAKE) --no-print-directory -C $(HANDOFF_DIR)/work/$(1)_$(2) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(NTR_ROOT_DIR)/flow/$(2)/config.mk \
	WORK_HOME=$(HANDOFF_DIR)/work/$(1)_$(2) \
	FLOW_VARIANT=handoff \
	NUM_CORES=$(HANDOFF_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(if $(filter ntr_top,$(2)),$(call handoff_top_libs,$(1))) \
	run RUN_SCRIPT=$(NTR_ROOT_DIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$(3) \
	NTR_CORNER=$(3) \
	NTR_HANDOFF_DB=$(abspath $(call handoff_db,$(1),$(2))) \
	NTR_HANDOFF_GDS=$(abspath $(call handoff_gds,$(1),$(2))) \
	NTR_HANDOFF_SDC=$(abspath $(call handoff_sdc,$(1),$(2))) \
	NTR_HANDOFF_OUT=$(HANDOFF_DIR)/$(1)_$(2)

handoff_check = tclsh $(NTR_ROOT_DIR)/scripts/check_handoff.tcl $(HANDOFF_DIR)/$(1)_$(2) $(2)

HANDOFF_TARGETS := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),handoff-$(revision)-$(level)))
.PHONY: handoff check-handoff $(HANDOFF_TARGETS)

# Every view is attempted, and the target fails at the end if any failed
handoff:
	$(MAKE) --no-print-directory -k $(HANDOFF_TARGETS)

handoff-A-ntr_top: handoff-A-ntr_partition
handoff-B-ntr_top: handoff-B-ntr_partition

# A missing database fails the level: no view is written from anything else.
# The folder is emptied first, so that no view of an earlier build can pass.
$(HANDOFF_TARGETS): revision = $(word 2,$(subst -, ,$@))
$(HANDOFF_TARGETS): level = $(word 3,$(subst -, ,$@))
$(HANDOFF_TARGETS):
	@for input in $(call handoff_db,$(revision),$(level)) $(call handoff_gds,$(revision),$(level)) \
		$(call handoff_sdc,$(revision),$(level)); do \
		[ -s $$input ] || { echo "HANDOFF FAILED $(revision)_$(level): no $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$(revision)_$(level) $(HANDOFF_DIR)/work/$(revision)_$(level)
	mkdir -p $(HANDOFF_DIR)/$(revision)_$(level) $(HANDOFF_DIR)/work/$(revision)_$(level)
	@for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_DIR)/work/$(revision)_$(level)/handoff_$$corner.log; \
		echo "$(revision)_$(level): $$corner corner, log $$log"; \
		$(call handoff_session,$(revision),$(level),$$corner) > $$log 2>&1 \
			|| { echo "HANDOFF FAILED $(revision)_$(level): the $$corner session stopped, see $$log"; exit 1; }; \
	done
	cp constraints/$(level).func.sdc constraints/$(level).shift.sdc $(HANDOFF_DIR)/$(revision)_$(level)/
	$(call handoff_check,$(revision),$(level))

check-handoff:
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
		for level in $(HANDOFF_LEVELS); do \
			tclsh $(NTR_ROOT_DIR)/scripts/check_handoff.tcl $(HANDOFF_DIR)/$${revision}_$${level} $${level} \
				|| status=1; \
		done; \
	done; \
	exit $$status
