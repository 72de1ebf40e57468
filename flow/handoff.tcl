# Hand-off views of one level at one corner, from its final database

source $::env(SCRIPTS_DIR)/util.tcl
set level $::env(DESIGN_NAME)
set view_corner $::env(NTR_CORNER)
set out $::env(NTR_HANDOFF_OUT)
foreach input [list $::env(NTR_HANDOFF_DB) $::env(NTR_HANDOFF_SDC)] {
    if {![file exists $input]} {
        error "HANDOFF FAILED: $input does not exist"
    }
}

# One corner a session: with several loaded, every view would take the slow
# clock-to-output.
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NTR_HANDOFF_DB)

# Abstract and netlist, once
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    write_verilog -remove_cells [find_physical_only_masters] $out/$level.v

    # The abstract blocks each occupied layer over the whole outline. A
    # blockage in the die's south-west corner is the top's notch, which lies
    # outside the block, so the obstructions are cut back to leave it free.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] != [$die xMin] || [$box yMin] != [$die yMin]} {
            continue
        }
        set notch_x [expr {double([$box xMax]) / $units}]
        set notch_y [expr {double([$box yMax]) / $units}]
        set handle [open $out/$level.lef]
        set lines [split [read $handle] \n]
        close $handle
        set cut 0
        set obstructions 0
        set handle [open $out/$level.lef w]
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set obstructions 1
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set obstructions 0
            }
            if {!$obstructions
                || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
                puts $handle $line
            } elseif {$x1 <= $notch_x && $y1 <= $notch_y} {
                incr cut
            } elseif {$x0 <= 0 && $y0 <= 0 && $x1 > $notch_x && $y1 > $notch_y} {
                puts $handle "${indent}RECT  $x0 $notch_y $x1 $y1 ;"
                puts $handle "${indent}RECT  $notch_x $y0 $x1 $notch_y ;"
                incr cut
            } else {
                puts $handle $line
            }
        }
        close $handle
        puts "Notch: $cut rectangles cut back to leave 0 0 $notch_x $notch_y free"
    }
}

# Parasitics
# ASAP7 gives one set of extraction rules, so the three corners' SPEF carry the
# same values. NTR_HANDOFF_RCX_RULES names another set for this corner.
set rules $::env(RCX_RULES)
if {[env_var_exists_and_non_empty NTR_HANDOFF_RCX_RULES]} {
    set rules $::env(NTR_HANDOFF_RCX_RULES)
}
define_process_corner -ext_model_index 0 $view_corner
extract_parasitics -ext_model_file $rules
write_spef $out/${level}_$view_corner.spef
file delete $level.totCap

# Timing view
# write_timing_model would count the clock port's driving cell into every arc,
# so the view is written from a copy of the SDC without drivers.
set source [open $::env(NTR_HANDOFF_SDC)]
set copy [open $::env(OBJECTS_DIR)/handoff_$view_corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $::env(OBJECTS_DIR)/handoff_$view_corner.sdc
set_propagated_clock [all_clocks]
read_spef -corner $view_corner $out/${level}_$view_corner.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view_corner $out/${level}_$view_corner.lib
