# Scan chains ordered by the clock tree once the top's tree is built
#
# Chains stitched by location at placement hop between the banks of
# neighbouring registers, whose clocks part at the trunk's root. A hold check
# between two such registers carries the 5% derate on both sides of every
# path after the parting point, about 40 ps at the fast corner, more than a
# scan flop's clock-to-output leaves over its hold time; hold repair then put
# thousands of buffers into the shift paths. Each chain keeps its registers
# and its ports and is walked again along the tree: branch by branch (a gate
# or tap and the leaves under it), leaf by leaf within a branch, each level
# by nearest neighbour. Only the hops between branches keep a long divergent
# clock path.

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]

# The register whose scan input a net drives, through any buffers that
# repair put on the way, and those buffers
proc ntr_scan_next {net} {
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list $inst $buffers]
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list "" $buffers]
}

proc ntr_port_buffer {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            if {[string match scan_out_*_buffer [$inst getName]]} {
                return $inst
            }
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    return ""
}

# Buffers left driving nothing, repeated until none is left
proc ntr_remove_unloaded {names} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Items {payload x y} in nearest-neighbour order from a point
proc ntr_nearest_walk {items x y} {
    set walk {}
    set rest $items
    while {[llength $rest]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $rest {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $rest $best] payload x y
        lappend walk $payload
        set rest [lreplace $rest $best $best]
    }
    return $walk
}

proc ntr_bterm_xy {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ntr_centre_of {items} {
    return [list [ntr_mean [lmap item $items {lindex $item 1}]] [ntr_mean [lmap item $items {lindex $item 2}]]]
}

# The gate or tap whose leaf tree a leaf net hangs under
proc ntr_branch_of {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master] || [string match clkbuf_tap_* [$driver getName]]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set total_before 0
set total_after 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    lassign [ntr_scan_next [$bterm getNet]] first buffers
    if {$first eq "" || [[$first getMaster] isBlock]} {
        continue
    }
    set head_net [[$first findITerm SI] getNet]

    # The chain as stitched, to its port buffer
    set chain {}
    set passed {}
    set inst $first
    while {$inst ne "" && [ntr_is_scan_flop [$inst getMaster]]} {
        lappend chain $inst
        lassign [ntr_scan_next [[$inst findITerm QN] getNet]] inst buffers
        lappend passed {*}[lmap buffer $buffers {$buffer getName}]
    }
    set port_buffer [ntr_port_buffer [[[lindex $chain end] findITerm QN] getNet]]
    if {$port_buffer eq ""} {
        error "Chains: scan_in\[$bit\] does not end at a scan_out port buffer"
    }

    # Branch and leaf of each register
    set tree [dict create]
    set length 0
    lassign [$first getLocation] x0 y0
    foreach inst $chain {
        set leaf [[$inst findITerm CLK] getNet]
        set branch [ntr_branch_of $leaf]
        lassign [$inst getLocation] x y
        set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
        set x0 $x
        set y0 $y
        dict update tree $branch leaves {
            dict lappend leaves [$leaf getName] [list $inst $x $y]
        }
    }
    # Branches from the one nearest the scan input's pin to the one nearest
    # the scan output's: both pins are driven with no cycle to spare.
    set branches {}
    dict for {branch leaves} $tree {
        lappend branches [list $leaves {*}[ntr_centre_of [concat {*}[dict values $leaves]]]]
    }
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    lassign [ntr_bterm_xy $scan_out] x y
    set last [lindex [ntr_nearest_walk $branches $x $y] 0]
    set index [lsearch -exact [lmap branch $branches {lindex $branch 0}] $last]
    lassign [ntr_bterm_xy $bterm] x y
    set branch_order [concat [ntr_nearest_walk [lreplace $branches $index $index] $x $y] [list $last]]
    set order {}
    foreach leaves $branch_order {
        set groups {}
        dict for {leaf items} $leaves {
            lappend groups [list $items {*}[ntr_centre_of $items]]
        }
        foreach items [ntr_nearest_walk $groups $x $y] {
            set walk [ntr_nearest_walk $items $x $y]
            lappend order {*}$walk
            lassign [[lindex $walk end] getLocation] x y
        }
    }

    # Stitched again
    set previous $head_net
    set length_after 0
    lassign [[lindex $order 0] getLocation] x0 y0
    foreach inst $order {
        if {[$inst isDoNotTouch]} {
            error "Chains: [$inst getName] is marked dont_touch"
        }
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
        lassign [$inst getLocation] x y
        set length_after [expr {$length_after + abs($x - $x0) + abs($y - $y0)}]
        set x0 $x
        set y0 $y
    }
    $port_buffer setDoNotTouch 0
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $previous
    lassign [[lindex $order end] getLocation] x y
    $port_buffer setLocation $x $y
    $port_buffer setDoNotTouch 1
    set removed [ntr_remove_unloaded $passed]
    puts [format "Chains: scan_in\[%s\], %d registers on %d branches, %.0f um between registers before, %.0f after, %d buffers dropped" \
        $bit [llength $order] [dict size $tree] [ntr_um $block $length] [ntr_um $block $length_after] $removed]
    set total_before [expr {$total_before + $length}]
    set total_after [expr {$total_after + $length_after}]
}
puts [format "Chains: %.0f um between registers before, %.0f after" \
    [ntr_um $block $total_before] [ntr_um $block $total_after]]
detailed_placement
