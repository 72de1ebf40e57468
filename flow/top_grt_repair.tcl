# Repair at global routing for the top, and its global route made again
#
# The top's global routes are allowed overflow, and with it allowed the flow's
# incremental global routes stop or run for hours (top_grt_pre.tcl, and the
# top's post-route ECO), so the flow's repair after global routing is skipped
# and the routed top would start with setup, hold and slew misses that only a
# post-route ECO could mend.
#
# This stage mends them without incremental routing. It reads a copy of a
# global route's database (NTR_GRT_REPAIR_INPUT, copied by make), takes every net's
# parasitics from its global route, and repairs slew and capacitance, setup
# and hold on them. Nets that a repair creates or changes are estimated from
# placement, with the top's scaled wire estimate. The new cells are legalized
# and every net is then routed globally again from scratch, as in the flow's
# own global route, so that detailed routing starts from guides that hold the
# repairs. It writes 5_1_grt.odb and route.guide for the flow's detailed
# route.
#
# Settings: NTR_GRT_REPAIR_HOLD_MARGIN (ps, default the flow's
# HOLD_SLACK_MARGIN), NTR_GRT_REPAIR_SETUP_ITERATIONS (default 300).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NTR_GRT_REPAIR_INPUT) 5_1_grt.sdc
source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc ntr_grt_report {label} {
    puts "Repair at global routing, $label:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay max -group_path_count 10 -format end
}

# The guides in the database are the global route: their parasitics first
log_cmd estimate_parasitics -global_routing
ntr_grt_report "before"
est::set_parasitics_src placement

set hold_margin [expr {[env_var_exists_and_non_empty NTR_GRT_REPAIR_HOLD_MARGIN] ?
    $::env(NTR_GRT_REPAIR_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set setup_iterations [expr {[env_var_exists_and_non_empty NTR_GRT_REPAIR_SETUP_ITERATIONS] ?
    $::env(NTR_GRT_REPAIR_SETUP_ITERATIONS) : 300}]

# Slew and capacitance, at the flow's margin, then a buffer at the far loads
# of each net that still reads over the limit on its global route
# (slew_split.tcl)
source $::env(NTR_FLOW)/slew_split.tcl
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose
ntr_split_slow_nets grt_slew_split BUFx6f_ASAP7_75t_L
# Setup, buffering included: without incremental routing nothing stops on a
# buffered net (GRT-0703 in the post-route ECO)
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $setup_iterations -verbose
# Hold with the HB delay cells, which the platform's list bars: with BUFx2
# alone the post-route ECO put 4,614 buffers into the north strip's scan paths
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set port_buffers [ntr_port_buffers_freed]
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
ntr_port_buffers_held $port_buffers
set_dont_use $::env(DONT_USE_CELLS)
# Slew and capacitance once more, after the timing repairs' buffers and
# resizes
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose
ntr_split_slow_nets grt_slew_split BUFx6f_ASAP7_75t_L

log_cmd detailed_placement
check_placement -verbose
ntr_grt_report "after the repairs, placement estimates for the nets they changed"

# Every net routed again, as in the flow's own global route
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
log_cmd pin_access
set global_args [list -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt]
lappend global_args {*}$::env(GLOBAL_ROUTE_ARGS)
if {[env_var_exists_and_non_empty ENABLE_RESISTANCE_AWARE] && $::env(ENABLE_RESISTANCE_AWARE)} {
    lappend global_args -resistance_aware
}
log_cmd global_route {*}$global_args
log_cmd estimate_parasitics -global_routing
ntr_grt_report "after the new global route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
