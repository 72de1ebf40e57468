export DESIGN_NAME = ntr_partition
include $(dir $(DESIGN_CONFIG))../common.mk

# Worked out once: a recursive variable would run the script some 27 times a
# step
ifndef VERILOG_FILES
export VERILOG_FILES := $(shell python3 $(NTR_FLOW)/rtl_files.py $(NTR_ROOT) ntr_partition)
endif
export SDC_FILE = $(NTR_ROOT)/constraints/ntr_partition.func.sdc

# The context store takes the 128-deep macro above 64 slots, so both views
# are given and the netlist picks one.
export NTR_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                        $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export NTR_SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export NTR_FAST_MACRO_LIBS = $(NTR_SLOW_MACRO_LIBS)
export NTR_TYPICAL_MACRO_LIBS = $(NTR_SLOW_MACRO_LIBS)

# Floorplan
# The core starts one row up: a rail on the die edge gets no vias to the straps.
# The strip above the descriptor macro carries the north bus's bits that
# enter over it (partition_macros.tcl). The outline is frozen with the RTL at
# 123.0 x 106.48 um (13,097 um2, the limits' die-area goal): 54% utilisation
# of the routed partition, spares included, for the 4,844 um2 of cells that
# the partition's post-route ECO left at 121.5 um, which read 55.0%.
export DIE_AREA = 0 0 123.0 106.48
export CORE_AREA = 0 0.27 123.0 106.38
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(NTR_FLOW)/partition_macros.tcl
export POST_MACRO_PLACE_TCL = $(NTR_FLOW)/macro_check.tcl
export PDN_TCL = $(NTR_FLOW)/partition_pdn.tcl
export POST_PDN_TCL = $(NTR_FLOW)/partition_pins.tcl

# Repair
# Hold at 10 ps left the routed partition 1.3 ps short at FF, and flat timing
# reads a block's hold a few ps worse than the block alone. At 20 ps, 8,914
# endpoints missed after the tree, mostly scan links, and hold repair ran out
# of buffers (RSZ-0060).
export HOLD_SLACK_MARGIN = 13

# Scan and placement
export NTR_SCAN_CHAINS = clk 0 1 2 3
export PLACE_DENSITY = 0.66
