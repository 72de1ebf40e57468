export DESIGN_NAME = ntr_top
include $(dir $(DESIGN_CONFIG))../common.mk

# Worked out once: a recursive variable would run the script some 27 times a
# step
ifndef VERILOG_FILES
export VERILOG_FILES := $(shell python3 $(NTR_FLOW)/rtl_files.py $(NTR_ROOT) ntr_top --hard ntr_partition)
endif
export SDC_FILE = $(NTR_ROOT)/constraints/ntr_top.func.sdc

# The partition enters as its abstract, one Liberty view a corner
export NTR_PARTITION_VIEWS ?= $(NTR_ROOT)/build/flow/ntr_partition/results/asap7/ntr_partition/eco
export NTR_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                        $(NTR_PARTITION_VIEWS)/ntr_partition.lef
export NTR_SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                             $(NTR_PARTITION_VIEWS)/ntr_partition_slow.lib
export NTR_FAST_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                             $(NTR_PARTITION_VIEWS)/ntr_partition_fast.lib
# and its layout joins the top's GDS
export ADDITIONAL_GDS = $(NTR_PARTITION_VIEWS)/6_final.gds

# Floorplan
# A rectangular die whose south-west notch is blocked. The core starts one row
# up: a rail on the die edge gets no vias to the straps. The width holds the
# four frozen 123.0 um partitions with their 10 um channels from x = 80 um and
# 9 um to the east edge (611 x 202 um = 123,422 um2, within the limits'
# die-area goal).
export DIE_AREA = 0 0 611 202
export CORE_AREA = 0 0.27 611 201.96
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(NTR_FLOW)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(NTR_FLOW)/macro_check.tcl
export PDN_TCL = $(NTR_FLOW)/top_pdn.tcl
export POST_PDN_TCL = $(NTR_FLOW)/top_pins.tcl
# Depth of each channel's mouth kept free of cells by placement (top_macros.tcl
# and top_mouths.tcl)
export NTR_CHANNEL_MOUTH = 30
export PRE_DETAIL_PLACE_TCL = $(NTR_FLOW)/top_mouths.tcl
# The grant loop's cells in a box beside the issue buffer's west end, north of
# it (top_regions.tcl, x0 y0 x1 y1 in um)
export NTR_GRANT_REGION = 170 166 220 196
export NTR_GRANT_CELLS = ^(u_parser/u_judge/|u_admission/|u_issue/u_grant/)
# Drawn in evenly by rank, in five columns: the linear map kept global
# placement's clumps, and every violation that detailed routing left on the
# routed top of commit bfce99f stood in one of them (runs/grant_spread.rst)
export NTR_GRANT_SPREAD ?= rank 5

# Scan and placement
# Spare clusters within 17 um of every flop at placement (scripts/spare_cells.tcl)
export NTR_SPARE_REACH = 17
# and three sets in each cluster inside the grant region, for revision B
export NTR_GRANT_SPARE_SETS = 3
export NTR_SCAN_CHAINS = clk 16 17 18 19 ring_clk 20
# The top's cells fill a tenth of its free area, and at the partitions' usual
# density they pile up at the bus pins. Routability-driven placement then
# inflates them without reaching its overflow target and diverges, so the top
# is placed for wire length and timing, and its congestion is judged at global
# routing.
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 0
# Wire estimates scaled by the routed top. On the first routed top, long
# signal nets carried 1.4 to 1.6 times their estimated capacitance (routes 1.4
# to 2 times their half perimeter, much of it on M2), and the core clock's
# leaves arrived 5 to 16% later than estimated; setup fell from +3 ps after
# the tree to -434 ps at global routing.
export NTR_SIGNAL_RC_SCALE = 1.6 1.4
export NTR_CLOCK_RC_SCALE = 1.3 1.2
# Clock nets are routed on M6 and M7 (top_grt_pre.tcl) and estimated as M6
export NTR_CLOCK_LAYER = M6

# Clock tree
# The top builds its own: each gate copied by groups of its bank and a tap
# for each group of ungated registers (top_cts_pre.tcl), leaf trees under
# them by the tree builder, and a trunk from each port with padding that
# balances every branch, the partitions' inside included (top_trunk.tcl).
# The specification's Clock tree section derives the figures.
export PRE_CTS_TCL = $(NTR_FLOW)/top_cts_pre.tcl
export POST_CTS_TCL = $(NTR_FLOW)/top_cts_post.tcl
export NTR_CLOCK_GATE_FLOPS = 150
export NTR_CLOCK_TAP_FLOPS = 80
export NTR_CLOCK_TAP_CELL = BUFx4_ASAP7_75t_L
export NTR_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export NTR_TRUNK_STEP = 100
export NTR_TRUNK_SPINE_OFFSET = 10
# Pads are BUFx2 cells side by side, with no wire between them. Trunk
# buffers set 40 um apart put 12 mm of clock wire on M6 and M7, where global
# routing detoured it: a branch of nine such pads came out 122 ps later at FF
# than its estimate at the tree stage while the partitions' feeds, with two,
# did not, and hold from the partitions into the issue buffer missed by
# 87.7 ps. Cell delay also scales between corners as the partitions' inside
# does.
export NTR_TRUNK_PADS = BUFx2_ASAP7_75t_L 25 0
# Setup repair after the tree is bounded: on the scaled estimates it stalled
# at -138 ps on the path from the exit buffer through the parser's hazard
# check to the admission credits, with no gain over its last 200 iterations.
export NTR_CTS_SETUP_ITERATIONS = 300

# Global routing
# Every call is allowed overflow (top_grt_pre.tcl), which the detailed router
# is left to clear. With the channel mouths kept free at placement there was
# none after the global route or its repair passes (runs/fifteenth_pass.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose
# Long nets were routed on M2 (140 of 200 um on the worst path's widest net):
# layers are assigned by resistance, and M2 and M3 keep less of their
# capacity for global routes (top_grt_pre.tcl).
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(NTR_FLOW)/top_grt_pre.tcl
# The flow's repair after global routing went through the top's 62,000 nets
# at about 1,000 a minute in repair_design alone, with incremental routing
# behind each edit, so it is skipped, as is the hold patch there
# (grt_post.tcl), which needs incremental routing. The top is repaired at
# global routing by a stage of its own instead (top_grt_repair.tcl, make
# top-grt), which routes every net again once its repairs are done.
export SKIP_INCREMENTAL_REPAIR = 1
export NTR_GRT_HOLD_PATCH = 0
# Antenna repair reroutes in steps too, and the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
