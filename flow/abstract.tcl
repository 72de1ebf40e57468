# Timing view of one corner and the LEF abstract of the placed partition
#
# Run through the flow's 'run' target with NTR_CORNER set to slow or fast.

source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(NTR_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# write_timing_model would count the driving cell of the clock port into every
# arc, so the views are written from a copy of the SDC without drivers.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set copy [open $::env(OBJECTS_DIR)/abstract_$view_corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $::env(OBJECTS_DIR)/abstract_$view_corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
