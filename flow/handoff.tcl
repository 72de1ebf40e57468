# Hand-off views of one level at one corner, from its final database

source $::env(SCRIPTS_DIR)/util.tcl
set level $::env(DESIGN_NAME)
set view_corner $::env(NTR_CORNER)
set out $::env(NTR_HANDOFF_OUT)
foreach input [list $::env(NTR_HANDOFF_DB) $::env(NTR_HANDOFF_GDS) $::env(NTR_HANDOFF_SDC)] {
    if {![file exists $input]} {
        error "HANDOFF FAILED: $input does not exist"
    }
}

# One corner a session: with several loaded, every view would take the slow
# clock-to-output.
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NTR_HANDOFF_DB)

# Abstract, netlist and layout, once
set notch {}
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    write_verilog -remove_cells [find_physical_only_masters] $out/$level.v
    file copy -force $::env(NTR_HANDOFF_GDS) $out/$level.gds

    # A blockage at the die's south-west corner is the top's notch, which lies
    # outside the block.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
            set notch [list [format %.10g [expr {double([$box xMax]) / $units}]] \
                [format %.10g [expr {double([$box yMax]) / $units}]]]
        }
    }
}

# Notch in the abstract
# The abstract blocks each occupied layer over the whole die. Its obstructions
# are cut back to leave the notch free, and an OVERLAP layer gives the L that
# chip tools place by. SIZE stays the bounding box, as LEF requires.
if {[llength $notch]} {
    lassign $notch notch_x notch_y
    set die_x [format %.10g [expr {double([$die xMax]) / $units}]]
    set die_y [format %.10g [expr {double([$die yMax]) / $units}]]
    set handle [open $out/$level.lef]
    set lines [split [read $handle] \n]
    close $handle
    set cut 0
    set footprint 0
    set obstructions 0
    set handle [open $out/$level.lef w]
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstructions 1
        } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
            # The footprint goes last. A reader whose tech LEF has no OVERLAP
            # layer (the kit's is commented out) drops every OBS shape after it.
            puts $handle "    LAYER OVERLAP ;"
            puts $handle "     RECT  0 $notch_y $die_x $die_y ;"
            puts $handle "     RECT  $notch_x 0 $die_x $notch_y ;"
            set footprint 1
            set obstructions 0
        }
        if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
            || $x0 >= $notch_x || $y0 >= $notch_y} {
            puts $handle $line
        } elseif {!$obstructions} {
            error "HANDOFF FAILED: a pin shape of $level lies inside the notch ([string trim $line])"
        } else {
            if {$y1 > $notch_y} {
                puts $handle "${indent}RECT  $x0 $notch_y $x1 $y1 ;"
            }
            if {$x1 > $notch_x} {
                puts $handle "${indent}RECT  $notch_x $y0 $x1 [expr {min($y1, $notch_y)}] ;"
            }
            incr cut
        }
    }
    close $handle
    if {!$footprint} {
        error "HANDOFF FAILED: $level.lef has no OBS to carry its footprint"
    }
    puts "Notch: $cut rectangles cut back to leave 0 0 $notch_x $notch_y free, footprint on OVERLAP"
}

# Notch in the layout
# In the level's own cell, the GDS merge draws the die as a box on DIEAREA
# (235/0) and the notch's placement blockage as a box on a layer number that
# it picks itself. The die box is redrawn as the L and the blockage box is
# dropped, in the units that the die box gives. The rest of the stream is
# copied byte for byte.
if {[llength $notch]} {
    set handle [open $::env(NTR_HANDOFF_GDS) rb]
    set stream [read $handle]
    close $handle
    set cell_name [binary format a[expr {([string length $level] + 1) / 2 * 2}] $level]
    set offset [string first [binary format SuSu [expr {4 + [string length $cell_name]}] 0x0606]$cell_name $stream]
    if {$offset < 0} {
        error "HANDOFF FAILED: the GDS has no cell $level"
    }

    # Boundaries with a corner on the origin, up to the cell's ENDSTR
    set element -1
    set boxes {}
    while {[binary scan $stream @${offset}SuH4 length type] == 2 && $length >= 4 && $type ne "0700"} {
        switch $type {
            0800 { set element $offset }
            0d02 { binary scan $stream @[expr {$offset + 4}]S layer }
            0e02 { binary scan $stream @[expr {$offset + 4}]S datatype }
            1003 {
                if {$element >= 0} {
                    set xy $offset
                    binary scan $stream @[expr {$offset + 4}]I[expr {($length - 4) / 4}] points
                }
            }
            1100 {
                if {$element >= 0} {
                    set xs [lmap {x y} $points {set x}]
                    set ys [lmap {x y} $points {set y}]
                    if {[tcl::mathfunc::min {*}$xs] == 0 && [tcl::mathfunc::min {*}$ys] == 0} {
                        set corner [list [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
                        set end [expr {$offset + 4}]
                        lappend boxes [list $element $end $xy $layer/$datatype [llength $points] $corner]
                    }
                }
                set element -1
            }
        }
        incr offset $length
    }
    set die_boxes [lsearch -all -inline -exact -index 3 $boxes 235/0]
    if {$type ne "0700" || [llength $die_boxes] != 1 || [lindex $die_boxes 0 4] != 10} {
        error "HANDOFF FAILED: the GDS cell $level has no single die box on DIEAREA"
    }

    lassign [lindex $die_boxes 0] - - xy - - corner
    lassign $corner width height
    set scale [expr {double($width) / $die_x}]
    if {round($die_y * $scale) != $height} {
        error "HANDOFF FAILED: the DIEAREA box of $level is not its die"
    }
    set right [expr {round($notch_x * $scale)}]
    set upper [expr {round($notch_y * $scale)}]
    set outline [list 0 $upper 0 $height $width $height $width 0 $right 0 $right $upper 0 $upper]
    set edits [list [list $xy [expr {$xy + 44}] [binary format SuSuI* 60 0x1003 $outline]]]
    foreach box [lsearch -all -inline -exact -index 5 $boxes [list $right $upper]] {
        lassign $box from to - - count
        if {$count == 10} {
            lappend edits [list $from $to ""]
        }
    }
    set handle [open $out/$level.gds wb]
    set copied 0
    foreach edit [lsort -integer -index 0 $edits] {
        lassign $edit from to replacement
        puts -nonewline $handle [string range $stream $copied [expr {$from - 1}]]
        puts -nonewline $handle $replacement
        set copied $to
    }
    puts -nonewline $handle [string range $stream $copied end]
    close $handle
    unset stream
    puts "Notch: the GDS outline of $level is the L, [expr {[llength $edits] - 1}] blockage boxes dropped"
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
