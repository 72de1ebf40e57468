# ASAP7 settings shared by both levels

export PLATFORM = asap7
export NTR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export NTR_FLOW = $(NTR_ROOT)/flow

# Synthesis
# Timing is set in synthesis at this size, so we map for speed without the
# stock adder cells and let ABC pick among three flavours. LVT comes first
# because the first flavour gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NTR_SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NTR_FAST_MACRO_LIBS)
# the typical view is only written for a partition's abstract
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(NTR_TYPICAL_MACRO_LIBS)
export ADDITIONAL_LIBS = $(NTR_SLOW_MACRO_LIBS)
export ADDITIONAL_LEFS = $(NTR_MACRO_LEFS)

# Floorplan
export PLACE_SITE = asap7sc7p5t
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export TNS_END_PERCENT = 100
export POST_FLOORPLAN_TCL = $(NTR_FLOW)/scan_replace.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(NTR_FLOW)/spares_and_chains.tcl
export POST_DETAIL_PLACE_TCL = $(NTR_FLOW)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Reports
export SKIP_REPORT_METRICS = 0
