# Grant region
#
# The one-cycle grant loop (the parser queue's judge, the issue grant and the
# admission) stands in one box beside the issue buffer's west end, so that
# its own wires are short; every signal that enters it comes from a register.
# Placed freely, the loop's cells spread over the north strip and the grant
# register's paths to the admission read -196 ps at global routing.
#
# The global placer does not keep a group inside its region here: with the
# cells in a group from the floorplan on, it diverged (GPL-0305) with their
# overflow fixed from the first iteration, and with the cells only in the
# region every one of them was placed outside it. So the box is made after
# global placement. The loop's cells are drawn into it, each keeping its place
# relative to the others, and the detailed placer legalizes them inside it.

source $::env(NTR_FLOW)/ntr_util.tcl

# How the members are drawn in (NTR_GRANT_SPREAD). "scale", the default,
# maps the spread of the global placement linearly onto the box. "rank N"
# places them evenly by rank in N columns, because the linear map keeps every
# clump of the global placement: the judge's key compares filled a 10 x 8 um
# window to 99% after legalization, against 18% for the box as a whole, and
# the detailed router's violations stayed there.
set spread [expr {[info exists ::env(NTR_GRANT_SPREAD)] ? $::env(NTR_GRANT_SPREAD) : "scale"}]
if {!($spread eq "scale" || ([llength $spread] == 2 && [lindex $spread 0] eq "rank" &&
        [string is integer -strict [lindex $spread 1]] && [lindex $spread 1] > 0))} {
    error "Grant region: NTR_GRANT_SPREAD must be 'scale' or 'rank N' with N columns, not '$spread'"
}

set block [ord::get_db_block]
lassign $::env(NTR_GRANT_REGION) x0 y0 x1 y1
set left [ntr_dbu $block $x0]
set bottom [ntr_dbu $block $y0]
set right [ntr_dbu $block $x1]
set top [ntr_dbu $block $y1]
set region [odb::dbRegion_create $block grant_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region grant_group]

set members {}
foreach inst [$block getInsts] {
    if {[regexp $::env(NTR_GRANT_CELLS) [$inst getName]]} {
        $group addInst $inst
        lappend members $inst
    }
}
if {![llength $members]} {
    error "Grant region: no cell matches '$::env(NTR_GRANT_CELLS)'"
}

# Spare clusters whose grid point lies in the box join its group where they
# stand (they are not drawn in with the loop's cells): the detailed placer
# keeps every other cell out of the region, and with them left out each such
# cluster was legalized to the box's edge and loop flops stood 30.8 um from
# the nearest cluster, against 25.
set spares_in 0
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $group addInst $inst
        incr spares_in
    }
}
puts "Grant region: $spares_in spare cells kept inside"

# Spread of the members as placed
set low_x 1e12
set low_y 1e12
set high_x -1e12
set high_y -1e12
foreach inst $members {
    lassign [$inst getLocation] x y
    set low_x [expr {min($low_x, $x)}]
    set low_y [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
}

# Drawn into the box, a 2 um margin inside its edges
set margin [ntr_dbu $block 2.0]
if {$spread eq "scale"} {
    set scale_x [expr {double($right - $left - 2 * $margin) / max(1, $high_x - $low_x)}]
    set scale_y [expr {double($top - $bottom - 2 * $margin) / max(1, $high_y - $low_y)}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set new_x [expr {$left + $margin + int(($x - $low_x) * $scale_x)}]
        set new_y [expr {$bottom + $margin + int(($y - $low_y) * $scale_y)}]
        $inst setLocation $new_x $new_y
    }
} else {
    # Centres of items {inst position area} spread from low to high in
    # order of position, each taking a span in proportion to its area
    proc ntr_rank_centres {items low high} {
        set total 0.0
        foreach item $items {
            set total [expr {$total + [lindex $item 2]}]
        }
        set centres [dict create]
        set sum 0.0
        foreach item [lsort -real -index 1 $items] {
            lassign $item inst position area
            dict set centres $inst [expr {$low + ($sum + $area / 2.0) / $total * ($high - $low)}]
            set sum [expr {$sum + $area}]
        }
        return $centres
    }

    # Columns by rank in x, then rows by rank in y inside each column.
    # Ranking each axis over the whole box evens out only the box's two
    # marginal densities: the global placement's far east cells also lie
    # south, and a single column left a window at 74% before legalization.
    set columns [lindex $spread 1]
    set across {}
    set up [dict create]
    foreach inst $members {
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY]}]
        lappend across [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] $area]
        dict set up $inst [list $inst [expr {([$box yMin] + [$box yMax]) / 2.0}] $area]
    }
    set centre_x [ntr_rank_centres $across [expr {$left + $margin}] [expr {$right - $margin}]]

    set total 0.0
    foreach item $across {
        set total [expr {$total + [lindex $item 2]}]
    }
    set sum 0.0
    set column_items [dict create]
    foreach item [lsort -real -index 1 $across] {
        lassign $item inst position area
        set column [expr {min($columns - 1, int(($sum + $area / 2.0) / $total * $columns))}]
        dict lappend column_items $column [dict get $up $inst]
        set sum [expr {$sum + $area}]
    }
    set centre_y [dict create]
    foreach column [dict keys $column_items] {
        set centre_y [dict merge $centre_y [ntr_rank_centres [dict get $column_items $column] \
            [expr {$bottom + $margin}] [expr {$top - $margin}]]]
    }

    foreach inst $members {
        set box [$inst getBBox]
        $inst setLocation [expr {round([dict get $centre_x $inst] - [$box getDX] / 2.0)}] \
            [expr {round([dict get $centre_y $inst] - [$box getDY] / 2.0)}]
    }
}
puts "Grant region: [llength $members] cells drawn ($spread) from\
    [ntr_um $block $low_x] [ntr_um $block $low_y] [ntr_um $block $high_x] [ntr_um $block $high_y] into $x0 $y0 $x1 $y1 um"

# Placement buffers off the loop's nets
# Timing-driven global placement keeps the buffers it inserted (place*),
# placed where the loop's cells stood before they were drawn in, so the
# grant's net to the admission ran through a buffer at x = 493 um and back.
# Those buffers come out, and repair after placement buffers the nets again.
set member_names [dict create]
foreach inst $members {
    dict set member_names [$inst getName] 1
}
set removed [dict create]
set pending {}
foreach inst $members {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend pending [$iterm getNet]
        }
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $member_names $name] || [dict exists $removed $name] ||
            ![regexp {(^|/)place[0-9]+$} $name] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        dict set removed $name 1
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                lappend pending [$other getNet]
            }
        }
    }
}
# Each load moves to the buffer's input net. remove_buffers is not used: given
# this list it took out 9,253 buffers of the whole design.
set taken 0
foreach name [dict keys $removed] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr taken
}
puts "Grant region: $taken placement buffers taken off the loop's nets"

# Far loads on a buffer of their own
# A loop output that also leaves the box (the grant's recirc_ready to a
# partition, the link selects along the row) would get one buffer tree,
# which could feed the loop's own loads from its far end. Loads
# more than 20 um outside the box hang on a buffer beside the driver, so the
# loop's own loads keep a short net.
set reach [ntr_dbu $block 20.0]
set far_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set split 0
foreach inst $members {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set near 0
        set far {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            lassign [$load getAvgXY] ok x y
            if {$x < $left - $reach || $x > $right + $reach || $y < $bottom - $reach || $y > $top + $reach} {
                lappend far $load
            } else {
                incr near
            }
        }
        if {!$near || ![llength $far]} {
            continue
        }
        set buffer [odb::dbInst_create $block $far_master grant_far_$split]
        set far_net [odb::dbNet_create $block grant_far_net_$split]
        foreach load $far {
            $load disconnect
            $load connect $far_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $far_net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $group addInst $buffer
        incr split
    }
}
global_connect
puts "Grant region: $split nets split, their loads over 20 um outside the box on a buffer of their own"
