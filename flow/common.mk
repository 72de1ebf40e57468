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
# Slew at 0 left 23 pins of the routed partition over the FF limit
export SLEW_MARGIN = 20

# Clock tree
# Clock wires are estimated as M5. The SRAMs' clock pins join the register
# tree after it is built, and the SDC is read again then, because the port
# budgets count from the built tree (cts_pre.tcl, cts_post.tcl).
export LAYER_PARASITICS_FILE = $(NTR_FLOW)/set_rc.tcl
export PRE_CTS_TCL = $(NTR_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(NTR_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export NTR_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Global routing
export POST_GLOBAL_ROUTE_TCL = $(NTR_FLOW)/grt_post.tcl

# Detailed routing
# With the edge pins clear of the supply stacks, the partition's route fell
# from about 10,800 violations to 36 in four rounds and then to 0 or 4 by the
# seventh, at a minute or two a round. It stops after twelve.
export DETAILED_ROUTE_END_ITERATION = 12

# GDS: the SRAM models have no layout
export GDS_ALLOW_EMPTY = fake.*

# Reports
export SKIP_REPORT_METRICS = 0
