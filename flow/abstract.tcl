# Timing view of one corner and the LEF abstract of the partition
#
# Run through the flow's 'run' target with NTR_CORNER set to slow, typical or
# fast, and NTR_ABSTRACT_STAGE to the stage it is written from (6_final, or
# 3_place for CI's early check of the top).

source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(NTR_CORNER)
set stage $::env(NTR_ABSTRACT_STAGE)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# write_timing_model would count the driving cell of the clock port into every
# arc, so the views are written from a copy of the SDC without drivers.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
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

if {![string match 3_* $stage]} {
    set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

# Before the tree, each clock gate drives its registers unbuffered, and that
# delay (1.7 ns at the slow corner) stands in the view as the clock tree path,
# which the top then takes off every output arc. Until the tree exists the
# view's clock tree path is set to 0, as for an ideal clock.
if {[string match 3_* $stage]} {
    set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
    set handle [open $view]
    set lines [split [read $handle] \n]
    close $handle
    set inside 0
    set handle [open $view w]
    foreach line $lines {
        if {[regexp {timing_type : (max|min)_clock_tree_path;} $line]} {
            set inside 1
        } elseif {[regexp {timing\(\)|pin\(} $line]} {
            set inside 0
        } elseif {$inside} {
            regsub {values\("[^"]*"\)} $line {values("0.00000")} line
        }
        puts $handle $line
    }
    close $handle
}

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
