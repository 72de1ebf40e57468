# Floorplan and scan targets of a placed level
#
# Run in openroad with CHECK_LEVEL (ntr_partition or ntr_top), CHECK_DB (the
# placed database), CHECK_NETLIST (the synthesized netlist, for the
# synchronizers) and CHECK_CONFIG (the level's flow configuration) set.
# CHECK_UTILIZATION and CHECK_TOLERANCE (percent) override 54 and 3.
# CHECK_PENDING names the pending list (signoff/pending by default).

source [file dirname [info script]]/../flow/ntr_util.tcl

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# A miss that has a row of its own in the pending list is reported as
# pending and not counted, and a row whose item passes is stale and fails.
set pending_file [file dirname [info script]]/../signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
    set pending_file $::env(CHECK_PENDING)
}
set pending_rows [dict create]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> row reason]} {
            dict set pending_rows $row $reason
        }
    }
    close $handle
}

proc pending_verdict {name row ok detail} {
    global failures pending_rows
    if {![dict exists $pending_rows $row]} {
        verdict $name $ok $detail
    } elseif {$ok} {
        puts "FAIL $name: $detail, but pending row $row still stands"
        incr failures
    } else {
        puts "PENDING $name: $detail (pending row $row)"
    }
}

proc area_um2 {block master} {
    return [expr {[ntr_um $block [$master getWidth]] * [ntr_um $block [$master getHeight]]}]
}

proc is_row_cell {master} {
    return [expr {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
        && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]}]
}

# Level rules
# Sides are north, south, east, west or notch. Layers are the top routing
# layer and the supply pin layer.
switch $level {
    ntr_partition {
        set sides {
            exit_* north  recirc_* north  sb_* north
            done_* south
            cfg_* west  clk west  rst_n west  scan_* west  test_mode west
        }
        set top_layer M6
        set chain_counts {clk 4}
        set notch {}
        set utilization_target 54.0
    }
    ntr_top {
        set sides {
            exit_* north  issue_* north  clk north  rst_n north
            parser_* notch
            deparser_* south
            ring_* west  scan_* west  test_mode west
        }
        set top_layer M7
        set chain_counts {clk 4 ring_clk 1 partition 16}
        set notch {0 0 70 60}
        set utilization_target ""
    }
    default {
        error "unknown level $level"
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros [ntr_macros $block]

# Utilization
set cell_area 0.0
set slvt 0
set row_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_row_cell $master]} {
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $block $master]}]
    incr row_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set macro_area 0.0
foreach macro $macros {
    set macro_area [expr {$macro_area + [area_um2 $block [$macro getMaster]]}]
}
set core_area [expr {[ntr_um $block [$core dx]] * [ntr_um $block [$core dy]]}]
if {[llength $notch]} {
    lassign $notch x1 y1 x2 y2
    set core_area [expr {$core_area - ($x2 - $x1) * ($y2 - $y1)}]
}
# The top has no target of its own, so its figure is only reported.
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set figure [format "%.1f%% (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros)" \
    $utilization $cell_area $core_area $macro_area]
if {$utilization_target ne ""} {
    set target [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : $utilization_target}]
    set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 3.0}]
    pending_verdict utilization ${level}_utilization [expr {abs($utilization - $target) <= $tolerance}] \
        "$figure, target [format %.0f $target] +- [format %.0f $tolerance]"
} else {
    puts "INFO utilization: $figure"
}

# Threshold voltage mix
set share [expr {100.0 * $slvt / max(1, $row_cells)}]
verdict slvt [expr {$share <= 35.0}] [format "%.1f%% of %d cells are SLVT, at most 35%%" $share $row_cells]

# Macros: legal, upright, keep-outs
set halo [ntr_dbu $block 2.0]
set bad [ntr_macro_faults $block]
verdict macros [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "[llength $macros] macros fixed, inside the core, apart and upright"}]

set intruders 0
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[llength $notch]} {
    lassign $notch x1 y1 x2 y2
    lappend keepouts [list [ntr_dbu $block $x1] [ntr_dbu $block $y1] [ntr_dbu $block $x2] [ntr_dbu $block $y2]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach zone $keepouts {
        lassign $zone x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            incr intruders
            break
        }
    }
}
verdict keepouts [expr {!$intruders}] "$intruders cells inside a macro halo of 2 um or the notch"

# Channels between neighbouring macros of one row
# A pin edge must face a channel of 6 to 8 um (a partition's context row), and
# neighbouring partitions at the top stand at most 12 um apart.
set bad {}
foreach macro $macros {
    set box [$macro getBBox]
    set right ""
    foreach other $macros {
        set o [$other getBBox]
        if {$other eq $macro || [$o xMin] < [$box xMax] || [$o yMin] >= [$box yMax] || [$box yMin] >= [$o yMax]} continue
        if {$right eq "" || [$o xMin] < [[$right getBBox] xMin]} {
            set right $other
        }
    }
    if {$right eq ""} continue
    set gap [ntr_um $block [expr {[[$right getBBox] xMin] - [$box xMax]}]]
    set pair "[$macro getName] to [$right getName]"
    if {[[$macro getMaster] getName] eq "ntr_partition"} {
        if {$gap > 12.0} {
            lappend bad "$pair is [format %.2f $gap] um"
        }
    } elseif {[string match fakeregfile* [[$macro getMaster] getName]] && $gap < 20.0} {
        set pins_facing [expr {[$macro getOrient] in {MY R180} || [$right getOrient] in {R0 MX}}]
        if {$pins_facing && ($gap < 6.0 || $gap > 8.0)} {
            lappend bad "pin channel $pair is [format %.2f $gap] um"
        } elseif {!$pins_facing && $gap > 0.001} {
            lappend bad "backs of $pair stand [format %.2f $gap] um apart"
        }
    }
}
verdict channels [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "pin channels and partition channels within limits"}]

# Pin sides
proc pin_side {block bpin die notch} {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [ntr_dbu $block 0.5]
    if {[llength $notch]} {
        lassign $notch x1 y1 x2 y2
        set nx [ntr_dbu $block $x2]
        set ny [ntr_dbu $block $y2]
        if {(abs($y - $ny) <= $reach && $x <= $nx) || (abs($x - $nx) <= $reach && $y <= $ny)} {
            return notch
        }
    }
    if {abs($y - [$die yMax]) <= $reach} { return north }
    if {abs($y - [$die yMin]) <= $reach} { return south }
    if {abs($x - [$die xMin]) <= $reach} { return west }
    if {abs($x - [$die xMax]) <= $reach} { return east }
    return inside
}
set bad {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend bad "$name has no pin"
        continue
    }
    foreach bpin $pins {
        set side [pin_side $block $bpin $die $notch]
        if {$wanted eq "" || $side ne $wanted} {
            lappend bad "$name on $side"
        }
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [[[[$block getDataBase] getTech] findLayer $top_layer] getRoutingLevel]} {
                lappend bad "$name on [[$box getTechLayer] getName]"
            }
        }
    }
    incr counted
}
verdict pins [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] misplaced, first [join [lrange $bad 0 4] {; }]" : "$counted ports on their sides"}]

# Routing layers: the flow setting, supply pins and any wiring
set bad {}
set handle [open $::env(CHECK_CONFIG)]
set setting ""
foreach line [split [read $handle] \n] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $line -> setting
}
close $handle
if {$setting ne $top_layer} {
    lappend bad "MAX_ROUTING_LAYER is '$setting', not $top_layer"
}
set limit [[[[$block getDataBase] getTech] findLayer $top_layer] getRoutingLevel]
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} continue
            if {[$layer getRoutingLevel] > $limit} {
                lappend bad "[$net getName] wired on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne $top_layer} {
    lappend bad "supply pins on '$supply_layers', not $top_layer"
}
verdict layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lsort -unique $bad] "; "] : "signals and supplies up to $top_layer, supply pins on $top_layer"}]

# Scan chains
# From each scan input the chain is followed through buffers and inverters
# that repair may have added, to exactly one scan pin or scan output.
proc scan_next {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found [list port $port]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list si $iterm]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set plain [ntr_synchronizer_flops $block $::env(CHECK_NETLIST) $level]
set bad {}
set chained [dict create]
set per_clock [dict create]
set lengths {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set finished 0
    while {$length < 100000} {
        set next [scan_next $net]
        if {[llength $next] != 1} {
            lappend bad "scan_in\[$bit\] splits or stops after $length stages"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$bit\]"} {
                lappend bad "scan_in\[$bit\] ends at [$object getName]"
            }
            set finished 1
            break
        }
        set inst [$object getInst]
        if {$kind eq "block"} {
            # A hardened partition's chain continues on the pin of the same bit
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            set clocks partition
            incr length
            continue
        }
        if {[dict exists $chained $inst]} {
            lappend bad "[$inst getName] is in two chains"
            break
        }
        dict set chained $inst $bit
        if {$inst in $plain} {
            lappend bad "synchronizer stage [$inst getName] is in chain $bit"
        }
        lappend clocks [ntr_clock_root $inst]
        set net [[$inst findITerm QN] getNet]
        incr length
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        lappend bad "chain $bit mixes clocks $clocks"
    } elseif {$finished} {
        dict lappend per_clock $clocks $bit
        if {$clocks ne "partition"} {
            lappend lengths $length
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![ntr_is_flop $master]} continue
    if {[ntr_is_scan_flop $master] && ![dict exists $chained $inst]} {
        lappend bad "[$inst getName] is in no chain"
    }
    if {![ntr_is_scan_flop $master] && $inst ni $plain} {
        lappend bad "[$inst getName] is not a scan flop"
    }
}
dict for {clock count} $chain_counts {
    set found [expr {[dict exists $per_clock $clock] ? [llength [dict get $per_clock $clock]] : 0}]
    if {$found != $count} {
        lappend bad "$found chains on $clock, not $count"
    }
}
set summary "[dict size $chained] scan flops in [llength $lengths] own chains"
if {[llength $lengths]} {
    append summary " of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
if {[dict exists $per_clock partition]} {
    append summary ", [llength [dict get $per_clock partition]] through partitions"
}
append summary ", [llength $plain] synchronizer flops plain"
verdict chains [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] faults, first [join [lrange $bad 0 4] {; }]" : $summary}]

# Spare clusters
set clusters [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $x $y]
    set spare_area [expr {$spare_area + [area_um2 $block [$inst getMaster]]}]
}
set centres {}
dict for {key points} $clusters {
    set sx 0
    set sy 0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set farthest 0.0
foreach inst [$block getInsts] {
    if {![ntr_is_flop [$inst getMaster]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
set farthest [ntr_um $block $farthest]
set spare_share [expr {100.0 * $spare_area / max(1.0, $cell_area)}]
verdict spares [expr {[llength $centres] && $spare_share >= 2.5 && $farthest <= 25.0}] \
    [format "%d clusters, %.2f%% of cell area, farthest flop %.1f um from a cluster (x plus y)" \
        [llength $centres] $spare_share $farthest]

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
