# After global routing: the hold misses that repair_timing left

source $::env(NTR_FLOW)/ntr_util.tcl
source $::env(NTR_FLOW)/hold_patch.tcl

# The top skips it (NTR_GRT_HOLD_PATCH = 0), since its routing cannot be
# updated in steps (top_grt_pre.tcl).
if {![info exists ::env(NTR_GRT_HOLD_PATCH)] || $::env(NTR_GRT_HOLD_PATCH)} {
    global_route -start_incremental
    ntr_hold_patch 4
    detailed_placement
    global_route -end_incremental
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
