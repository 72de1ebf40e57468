# Procedures shared by the flow hooks and the floorplan check

# Hierarchical paths of every instance of the modules whose names match
# pattern, read from a synthesized netlist that keeps its hierarchy.
proc ntr_module_paths {netlist top pattern} {
    set handle [open $netlist]
    set module ""
    set children [dict create]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
            set module $name
            dict set children $module {}
        } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
            dict lappend children $module [list $type $name]
        }
    }
    close $handle

    set found {}
    set pending [list [list $top ""]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item module path
        foreach child [dict get $children $module] {
            lassign $child type name
            if {![dict exists $children $type]} {
                continue
            }
            set child_path [expr {$path eq "" ? $name : "$path/$name"}]
            if {[string match $pattern $type]} {
                lappend found $child_path
            }
            lappend pending [list $type $child_path]
        }
    }
    return $found
}

# Flops that stay plain: both stages of every reset synchronizer
proc ntr_synchronizer_flops {block netlist top} {
    set prefixes [ntr_module_paths $netlist $top {ntr_sync2*}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![ntr_is_flop [$inst getMaster]]} {
            continue
        }
        foreach prefix $prefixes {
            if {[string first "$prefix/" [$inst getName]] == 0} {
                lappend flops $inst
                break
            }
        }
    }
    return $flops
}

proc ntr_is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

proc ntr_is_scan_flop {master} {
    return [string match SDF* [$master getName]]
}

# Port that clocks an instance, traced back through clock gates, buffers and
# inverters; empty when the trace ends anywhere else.
proc ntr_clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$source findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc ntr_um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc ntr_dbu {block value} {
    return [expr {round($value * [$block getDbUnitsPerMicron])}]
}

# Block-class instances (SRAM macros and hardened partitions)
proc ntr_macros {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Mouths of the channels between neighbouring partitions, west to east, as
# boxes {x0 y0 x1 y1} in database units: each channel's north end, depth um
# deep, below the partitions' shared top edge
proc ntr_channel_mouths {block depth} {
    set partitions [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} [ntr_insts_of $block ntr_partition]]
    set boxes {}
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
        set w [$west getBBox]
        set e [$east getBBox]
        set top [expr {min([$w yMax], [$e yMax])}]
        set bottom [expr {max([$w yMin], [$e yMin], $top - [ntr_dbu $block $depth])}]
        lappend boxes [list [$w xMax] $bottom [$e xMin] $top]
    }
    return $boxes
}

proc ntr_insts_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Pins in the given order along one edge, on free tracks of one layer.
# Facing is the side the pin opens to: north, south, east or west. The edge
# line is at coordinate, and the pins spread evenly from first to last (um).
proc ntr_place_pins {block names facing coordinate layer_name first last} {
    set tech [[$block getDataBase] getTech]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {$facing in {north south}}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set width [$layer getWidth]
    set length [ntr_dbu $block 0.192]
    set space [expr {2 * [$layer getSpacing]}]
    set wide_space [expr {max($space, [ntr_dbu $block 0.08])}]
    set edge [ntr_dbu $block $coordinate]
    switch $facing {
        north { set low [expr {$edge - $length}]; set high $edge }
        south { set low $edge; set high [expr {$edge + $length}] }
        east { set low [expr {$edge - $length}]; set high $edge }
        west { set low $edge; set high [expr {$edge + $length}] }
    }

    # Supply shapes on the pin layer within a micron of this edge
    # Via pads count too. The first full pass put pins on tracks that ran
    # into the pads of the rail-to-strap stacks just inside the edge, and the
    # router left shorts and spacing faults at every one of them.
    set reach [ntr_dbu $block 1.0]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set margin $wide_space
                if {[$box isVia]} {
                    set margin $space
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} {
                        continue
                    }
                } elseif {[$box getTechLayer] ne $layer} {
                    continue
                }
                if {$vertical} {
                    if {[$box yMax] < $low - $reach || [$box yMin] > $high + $reach} continue
                    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
                } else {
                    if {[$box xMax] < $low - $reach || [$box xMin] > $high + $reach} continue
                    lappend blocked [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
                }
            }
        }
    }

    set free {}
    set from [ntr_dbu $block $first]
    set to [ntr_dbu $block $last]
    foreach track $tracks {
        if {$track < $from || $track > $to} {
            continue
        }
        set lower [expr {$track - $width / 2}]
        set upper [expr {$track + $width / 2}]
        set clear 1
        foreach span $blocked {
            if {$upper > [lindex $span 0] && $lower < [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    set count [llength $names]
    if {$count > [llength $free]} {
        error "Pins: $count pins facing $facing need more than the [llength $free] free $layer_name tracks"
    }

    set index 0
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "Pins: no port $name"
        }
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set track [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
        set side_low [expr {$track - $width / 2}]
        set side_high [expr {$track + $width / 2}]
        set bpin [odb::dbBPin_create $bterm]
        if {$vertical} {
            odb::dbBox_create $bpin $layer $side_low $low $side_high $high
        } else {
            odb::dbBox_create $bpin $layer $low $side_low $high $side_high
        }
        $bpin setPlacementStatus FIRM
        incr index
    }
}

# Port names of a bus, lowest bit first
proc ntr_bus {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "Pins: no bus $name"
    }
    return [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
}

# What makes a macro placement illegal: unplaced or loose, outside the core,
# overlapping another macro, or turned by 90 degrees
proc ntr_macro_faults {block} {
    set core [$block getCoreArea]
    set macros [ntr_macros $block]
    set faults {}
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [string tolower [$macro getPlacementStatus]], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {[$macro getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name is turned [$macro getOrient]"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} {
                continue
            }
            set o [$other getBBox]
            if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax]
                && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    return $faults
}

# Stop unless every endpoint is constrained, every input has a delay and no
# clock or loop is ambiguous. With endpoints 0 the first check is left out.
proc ntr_require_constrained {{endpoints 1}} {
    set checks {-multiple_clock -no_clock -no_input_delay -loops -generated_clocks}
    if {$endpoints} {
        lappend checks -unconstrained_endpoints
    }
    if {![check_setup -verbose {*}$checks]} {
        error "Constraints: check_setup finds unconstrained or ambiguous timing"
    }
}

# Supply pins on one layer alone. pdngen also makes pins of the rail ends
# that reach the die edge, and the level above joins this one on the pin
# layer only.
proc ntr_keep_supply_pins {block layer_name} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set kept {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        if {![llength $kept]} {
            error "Pins: [$bterm getName] has no pin on $layer_name"
        }
        foreach shape $kept {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$shape
            $bpin setPlacementStatus FIRM
        }
    }
}

# Latest rising arrival at a pin over the loaded corners, empty when it has
# none
proc ntr_rise_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        return ""
    }
    return $arrival
}

proc ntr_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ntr_pin_flop {pin} {
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} {
        return ""
    }
    if {![ntr_is_flop [$inst getMaster]]} {
        return ""
    }
    return $inst
}

# Port registers: those that a path from an input reaches or that start a
# path to an output, as a dictionary of instances. Scan holds off while they
# are found, as in sign-off's functional mode, since every chain reaches the
# scan ports.
proc ntr_port_flops {} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set port_flops {}
    foreach start [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
        set inst [ntr_pin_flop $start]
        if {$inst ne ""} {
            dict set port_flops $inst 1
        }
    }
    foreach end [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs enabled] {
        set inst [ntr_pin_flop $end]
        if {$inst ne ""} {
            dict set port_flops $inst 1
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    return $port_flops
}

# One set of a spare cluster, as kind and cell pairs: two scan flops and the
# small gates of the architecture's spares
proc ntr_spare_set {} {
    return {
        flop SDFHx1_ASAP7_75t_L
        flop SDFHx1_ASAP7_75t_L
        nand2 NAND2x1_ASAP7_75t_R
        nor2 NOR2x1_ASAP7_75t_R
        inv INVx1_ASAP7_75t_R
        ao21 AO21x1_ASAP7_75t_R
        aoi22 AOI22x1_ASAP7_75t_R
        oai21 OAI21x1_ASAP7_75t_R
        xor2 XOR2x1_ASAP7_75t_R
    }
}

# Insertion delay inside a hardened block, in ps, from its Liberty view's
# max_clock_tree_path
proc ntr_view_insertion {path} {
    set handle [open $path]
    set view [read $handle]
    close $handle
    set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $view] ? 1000.0 : 1.0}]
    set paths [regexp -all -inline \
        {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $view]
    if {[llength $paths] != 2} {
        error "$path gives no single scalar max_clock_tree_path"
    }
    return [expr {[lindex $paths 1] * $scale}]
}

# Port buffers that hold repair may put a delay cell in front of. Each port
# keeps its buffer dont-touch, so a register that drives one alone has no
# load that hold repair can take, and repair_timing -hold stopped on it
# (RSZ-3009, "insertBufferBeforeLoads: no loads specified") in the top's
# second repair pass at global routing, where a spare flop ends the chain of
# scan_out[16]. Such buffers lose the flag for hold repair, and
# ntr_port_buffers_held gives it back.
proc ntr_port_buffers_freed {} {
    set freed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![llength [[$output getNet] getBTerms]]} {
            continue
        }
        $inst setDoNotTouch 0
        lappend freed $inst
    }
    puts "Port buffers: [llength $freed] free for hold repair"
    return $freed
}

proc ntr_port_buffers_held {freed} {
    foreach inst $freed {
        $inst setDoNotTouch 1
    }
}

# Routing obstructions of the top's notch, the box from the die's origin to
# (right, top) in database units, one on each routing layer. The die edges of
# the notch keep the obstruction flush. Its inner edges, where the parser's
# pins sit, stand back by the layer's spacing to a wide shape, which the
# router keeps from an obstruction of the notch's size: flush, a wire ending
# 0.037 um east of the edge still broke M4's 0.072 um (parser_data[484], on
# both of the sixteenth pass's top routes). A wire can then end at the edge,
# and none can lie in the notch, since any shape in the gap is nearer the
# obstruction than that spacing. Obstructions on the notch made by an earlier
# call are replaced, so a routed database can take the rule as an ECO.
proc ntr_notch_obstructions {block right top} {
    set tech [[$block getDataBase] getTech]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] <= $right && [$box yMax] <= $top} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set wide [expr {max($right, $top)}]
        set back [$layer getSpacing $wide $wide]
        odb::dbObstruction_create $block $layer 0 0 [expr {$right - $back}] [expr {$top - $back}]
    }
}
