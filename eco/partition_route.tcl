# Revision B's touched nets routed in a scratch session, every other net held as A routed it
#
# The router reroutes every regular net it is given, so here each net that
# the change did not touch becomes a special net, its wires copied as special
# wires that the router takes as fixed shapes. The touched nets' new wires
# are written out for partition_splice.tcl and nothing else of this session
# is kept. It reads the DEF, since held nets in a database read from .odb
# crash the router (the sign-off command's notes on closing).

set work_dir $::env(OBJECTS_DIR)

# Scratch design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $work_dir/revb_edit.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

set touched [dict create]
set handle [open $work_dir/revb_touched_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    dict set touched $name 1
}
close $handle

# Wire codes
# The database stores a wire as a list of codes (odb's dbWireCodec.h): a
# path on a layer, its points, vias, patches (rectangles relative to the last
# point) and junctions to an earlier point. The low five bits give the kind.
set code_path 0
set code_short 1
set code_junction 2
set code_rule 3
set code_x 4
set code_y 5
set code_colinear 6
set code_via 7
set code_tech_via 8
set code_vwire 13
set code_rect 14
set code_color 16
set code_via_color 17
set flag_extension 0x80
set flag_exit_top 0x80

proc via_exit_layer {via code} {
    if {$code & $::flag_exit_top} {
        return [$via getTopLayer]
    }
    return [$via getBottomLayer]
}

# Point and layer at an earlier code, as odb's getPrevPoint finds them
proc point_at {wire index} {
    set x ""
    set y ""
    set layer ""
    while {$index >= 0 && ($x eq "" || $y eq "" || $layer eq "")} {
        set code [$wire getOpcode $index]
        set data [$wire getData $index]
        switch [expr {$code & 0x1f}] {
            0 - 1 {
                if {$layer eq ""} {
                    set layer [odb::dbTechLayer_getTechLayer $::tech $data]
                }
            }
            2 {
                set index $data
                continue
            }
            4 {
                if {$x eq ""} {
                    set x $data
                }
            }
            5 {
                if {$y eq ""} {
                    set y $data
                }
            }
            7 {
                if {$layer eq ""} {
                    set layer [via_exit_layer [odb::dbVia_getVia $::block $data] $code]
                }
            }
            8 {
                if {$layer eq ""} {
                    set layer [via_exit_layer [odb::dbTechVia_getTechVia $::tech $data] $code]
                }
            }
        }
        incr index -1
    }
    return [list $x $y $layer]
}

# Held net
# The net's wire is walked as odb's dbWireShapeItr walks it. Segments take
# their exact rectangle from odb (width, extensions), vias sit at the last
# point, and patches are placed from it. Each shape becomes a special wire
# box that the router sees at its true size: a box of shape type NONE would
# be extended by half its width at both ends, so STRIPE is used.
proc hold_net {net} {
    set wire [$net getWire]
    set shapes 0
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set length [$wire length]
        set index 0
        set points 0
        set layer NULL
        set x 0
        set y 0
        set extended 0
        while {$index < $length} {
            set shape_id $index
            set code [$wire getOpcode $index]
            set data [$wire getData $index]
            incr index
            set kind [expr {$code & 0x1f}]
            if {$kind in [list $::code_path $::code_short $::code_vwire]} {
                set layer [odb::dbTechLayer_getTechLayer $::tech $data]
                set points 0
            } elseif {$kind == $::code_junction} {
                lassign [point_at $wire $data] x y layer
                set points 0
                set extended 0
            } elseif {$kind == $::code_x || $kind == $::code_y} {
                if {$kind == $::code_x} {
                    set x $data
                    if {$points == 0} {
                        set code [$wire getOpcode $index]
                        set y [$wire getData $index]
                        incr index
                    }
                } else {
                    set y $data
                }
                set has_extension [expr {($code & $::flag_extension) != 0}]
                if {$has_extension} {
                    incr index
                }
                if {[incr points] > 1} {
                    set shape [$wire getShape $shape_id]
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] STRIPE
                    incr shapes
                }
                set extended $has_extension
            } elseif {$kind == $::code_colinear} {
                incr points
                if {$code & $::flag_extension} {
                    set extended 1
                    continue
                }
                if {$extended} {
                    set extended 0
                    continue
                }
                if {$points > 1} {
                    set shape [$wire getShape $shape_id]
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] STRIPE
                    incr shapes
                }
            } elseif {$kind == $::code_via || $kind == $::code_tech_via} {
                if {$kind == $::code_via} {
                    set via [odb::dbVia_getVia $::block $data]
                } else {
                    set via [odb::dbTechVia_getTechVia $::tech $data]
                }
                set layer [via_exit_layer $via $code]
                set extended 0
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr shapes
            } elseif {$kind == $::code_rect} {
                set corners [list $data [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                    [$wire getData [expr {$index + 2}]]]
                incr index 3
                lassign $corners x1 y1 x2 y2
                odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                    [expr {$y + $y2}] STRIPE
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $shapes
}

# Held nets
set start [clock seconds]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    incr shapes [hold_net $net]
    incr held
}
puts "REVB ROUTE: $held nets held as special wires with $shapes shapes, [expr {[clock seconds] - $start}] s"

# Global route
source $::env(FASTROUTE_TCL)
global_route -verbose

# Scratch area
# The router visits every tile of the die in its first rounds, and each tile
# costs time for the shapes in it. Only the surroundings of the touched nets'
# guides are kept: cells and special wires wholly outside them are deleted,
# and routing obstructions on every routing layer close the rest of the die,
# so no new wire can stray where A's wires were deleted.
set margin [expr {round(4.0 * $units)}]
set bin [expr {round(2.16 * $units)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set rows [expr {([$die yMax] + $bin - 1) / $bin}]
set kept [dict create]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set column [expr {max(0, ([$box xMin] - $margin) / $bin)}]} \
            {$column <= min($columns - 1, ([$box xMax] + $margin) / $bin)} {incr column} {
            for {set row [expr {max(0, ([$box yMin] - $margin) / $bin)}]} \
                {$row <= min($rows - 1, ([$box yMax] + $margin) / $bin)} {incr row} {
                dict set kept $column,$row 1
            }
        }
    }
}

proc inside_kept {box} {
    for {set column [expr {max(0, [$box xMin] / $::bin)}]} {$column <= min($::columns - 1, [$box xMax] / $::bin)} \
        {incr column} {
        for {set row [expr {max(0, [$box yMin] / $::bin)}]} {$row <= min($::rows - 1, [$box yMax] / $::bin)} \
            {incr row} {
            if {[dict exists $::kept $column,$row]} {
                return 1
            }
        }
    }
    return 0
}

set cells_removed 0
foreach inst [$block getInsts] {
    if {![inside_kept [$inst getBBox]]} {
        odb::dbInst_destroy $inst
        incr cells_removed
    }
}
set shapes_removed 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![inside_kept $box]} {
                odb::dbSBox_destroy $box
                incr shapes_removed
            }
        }
    }
}
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
        && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
        lappend routing_layers $layer
    }
}
set obstructions 0
for {set row 0} {$row < $rows} {incr row} {
    set column 0
    while {$column < $columns} {
        if {[dict exists $kept $column,$row]} {
            incr column
            continue
        }
        set first $column
        while {$column < $columns && ![dict exists $kept $column,$row]} {
            incr column
        }
        foreach layer $routing_layers {
            odb::dbObstruction_create $block $layer [expr {$first * $bin}] [expr {$row * $bin}] \
                [expr {min([$die xMax], $column * $bin)}] [expr {min([$die yMax], ($row + 1) * $bin)}]
            incr obstructions
        }
    }
}
puts [format "REVB ROUTE: %d of %d bins of %.2f um kept, %d cells and %d special shapes deleted, %d obstructions" \
    [dict size $kept] [expr {$columns * $rows}] [expr {double($bin) / $units}] $cells_removed $shapes_removed \
    $obstructions]

# Detailed route
set start [clock seconds]
detailed_route -output_drc $work_dir/revb_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "REVB ROUTE: detailed route took [expr {[clock seconds] - $start}] s and left $violations violations"

# New wires
# One line a code: net, path, junction, rule, point, via, rect. Points and vias
# carry their index in this wire, which a later junction names.
set handle [open $work_dir/revb_wires.txt w]
set unrouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
        continue
    }
    puts $handle [list net $name]
    set length [$wire length]
    set index 0
    set points 0
    set x 0
    set y 0
    while {$index < $length} {
        set code [$wire getOpcode $index]
        set data [$wire getData $index]
        set kind [expr {$code & 0x1f}]
        set type [expr {$code & 0xe0}]
        if {$kind == $code_path} {
            puts $handle [list path [[odb::dbTechLayer_getTechLayer $tech $data] getName]]
            set points 0
        } elseif {$kind == $code_junction} {
            puts $handle [list junction $data]
            set points 0
        } elseif {$kind == $code_x || $kind == $code_y || $kind == $code_colinear} {
            if {$kind == $code_x} {
                set x $data
                if {$points == 0} {
                    incr index
                    set code [$wire getOpcode $index]
                    set y [$wire getData $index]
                }
            } elseif {$kind == $code_y} {
                set y $data
            }
            set point [list point $index $x $y]
            if {$kind == $code_colinear && ($code & $flag_extension)} {
                lappend point $data
            } elseif {$kind != $code_colinear && ($code & $flag_extension)} {
                incr index
                lappend point [$wire getData $index]
            }
            puts $handle $point
            incr points
        } elseif {$kind == $code_tech_via} {
            puts $handle [list tech_via $index [[odb::dbTechVia_getTechVia $tech $data] getName]]
        } elseif {$kind == $code_via} {
            set via [odb::dbVia_getVia $block $data]
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            puts $handle [list via $index [$via getName] $boxes]
        } elseif {$kind == $code_rect} {
            puts $handle [list rect $data [$wire getData [expr {$index + 1}]] [$wire getData [expr {$index + 2}]] \
                [$wire getData [expr {$index + 3}]]]
            incr index 3
        } elseif {$kind == $code_rule} {
            # A non-default rule (a clock net's) on the path just begun,
            # written by the rule's and layer's names, since this session's
            # ids come from the DEF. The code's data is the layer rule's id,
            # found among the net's own rule's layers.
            set rule NULL
            set net_rule [$net getNonDefaultRule]
            if {$net_rule ne "NULL"} {
                foreach layer [$tech getLayers] {
                    set layer_rule [$net_rule getLayerRule $layer]
                    if {$layer_rule ne "NULL" && [$layer_rule getId] == $data} {
                        set rule $layer_rule
                    }
                }
            }
            if {$rule eq "NULL"} {
                error "REVB ROUTE FAILED: $name has a wire rule ($data) outside its own non-default rule"
            }
            puts $handle [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
        } elseif {$kind in [list $code_short $code_vwire]
                  || ($kind in [list $code_color $code_via_color] && $data != 0)} {
            error "REVB ROUTE FAILED: $name has a wire code ($kind) that the splice does not copy"
        }
        incr index
    }
}
close $handle

if {[llength $unrouted]} {
    error "REVB ROUTE FAILED: [llength $unrouted] touched nets without wires: [lrange $unrouted 0 9]"
}
if {$violations > 0} {
    error "REVB ROUTE FAILED: $violations routing violations left (see $work_dir/revb_route_drc.rpt)"
}
puts "REVB ROUTE PASS: [dict size $touched] nets routed, $held held, no violation"
