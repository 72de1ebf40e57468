# Routing repair of an ECO's routed database, as a stage of its own
#
# Run through the flow's 'run' target in the ECO's variant, on the
# 6_1_fill.odb that flow/eco.tcl wrote before it stopped on routing
# violations: the nets at the markers of the router's report (NTR_DRC_REPORT)
# are routed again by ntr_eco_route_markers (flow/eco_route.tcl), within
# NTR_DRC_REACH um, with the notch rule of NTR_DRC_NOTCH (right and top in
# um) if given. It fills and writes 6_1_fill.odb again for the variant's
# 'do-6_report do-gds', and stops with an error if violations are left, with
# their report in 5_route_drc_repair.rpt. A route that stops on a pin with no
# access point writes nothing and adds the pin to eco_drc_pins.txt in the
# objects folder, whose cells the next attempt reroutes too; the Makefile
# tries three times and removes that list first.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(NTR_FLOW)/ntr_util.tcl
source $::env(NTR_FLOW)/eco_route.tcl

set database $::env(RESULTS_DIR)/6_1_fill.odb
read_db $database
set notch [expr {[env_var_exists_and_non_empty NTR_DRC_NOTCH] ? $::env(NTR_DRC_NOTCH) : {}}]
set violations [ntr_eco_route_markers $::env(NTR_DRC_REPORT) $::env(NTR_DRC_REACH) $notch \
    $::env(REPORTS_DIR)/5_route_drc_repair.rpt $::env(OBJECTS_DIR)/eco_drc_pins.txt]
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
write_db $database
if {$violations > 0} {
    error "ECO routing repair: $violations routing violations left"
}
