# A held-wiring route that left violations, made ready for one more route:
# every signal net that the route's report names and that was held loses its
# wires and joins the touched nets, so that the next route may move it too.
# A held net can't give way to a touched one, and on the top's post-route
# ECO the first held route left 19 shorts, each between a touched net and a
# held one beside it. A marker between a touched net and a fixed shape (a
# partition's obstruction or a supply strap) names no held net, though the
# held wires beside it may be what leaves the touched net no legal way: the
# thirteenth pass's base route of the top ended with six such markers, three
# nets on M6 inside partition 2's north-west corner at the mouth of the
# channel between partitions 1 and 2. For those markers the held signal nets
# with a wire within HELD_RETRY_MARGIN um (0.3 by default, a few tracks on
# M4 to M6) of the marker are freed as well. A margin of 2 um freed 1,293
# nets round 8 such markers, and that route did not converge.
source [file dirname [info script]]/held_edit.tcl
# ntr_eco_report_net: the database net that the route's report names
source $::env(NTR_FLOW)/eco_route.tcl

# Held signal nets with a wire shape within margin of a box (database
# units). Nets are sought by their global-route guides first, then by their
# wires' shapes.
proc held_nets_near {block box margin touched} {
    lassign $box x1 y1 x2 y2
    set x1 [expr {$x1 - $margin}]
    set y1 [expr {$y1 - $margin}]
    set x2 [expr {$x2 + $margin}]
    set y2 [expr {$y2 + $margin}]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $touched [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set near 0
        foreach guide [$net getGuides] {
            set g [$guide getBox]
            if {[$g xMin] <= $x2 && [$g xMax] >= $x1 && [$g yMin] <= $y2 && [$g yMax] >= $y1} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set s [odb::dbWirePathShape_shape_get $shape]
                if {[$s xMin] <= $x2 && [$s xMax] >= $x1 && [$s yMin] <= $y2 && [$s yMax] >= $y1} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

set work_dir $::env(OBJECTS_DIR)
read_db $work_dir/revb_edit.odb
set block [ord::get_db_block]

set touched [dict create]
set handle [open $work_dir/revb_touched_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "HELD RETRY FAILED: touched net $name is not in the edited database"
    }
    dict set touched $name $net
}
close $handle

set touched_before $touched

set handle [open $work_dir/revb_route_drc.rpt]
set report [read $handle]
close $handle
set added 0
set rules_dropped 0
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [ntr_eco_report_net $block $name]
    set name [$net getName]

    # A touched clock net routed with the tree's double spacing among held
    # wires has no room to keep it: the thirteenth pass's first held route
    # left 23 markers on one such net. It is routed at the default spacing.
    if {[dict exists $touched_before $name] && [$net getNonDefaultRule] ne "NULL"} {
        puts "HELD RETRY: $name is routed without its rule [[$net getNonDefaultRule] getName]"
        $net setNonDefaultRule NULL
        incr rules_dropped
    }
    if {[dict exists $touched $name]} {
        continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set touched $name $net
    incr added
}
# Markers that name no held signal net: the held nets around them
set margin [ord::microns_to_dbu [expr {[info exists ::env(HELD_RETRY_MARGIN)] ? $::env(HELD_RETRY_MARGIN) : 0.3}]]
set markers 0
set near_added 0
foreach marker [regexp -all -inline {srcs:[^\n]*\n\s*bbox = \([^)]*\) - \([^)]*\)} $report] {
    # Only a marker against a fixed shape: a supply net or a cell's
    # obstruction, and no held signal net. Between touched nets alone the
    # next route may move both.
    set held_named 0
    set fixed [regexp {inst:} $marker]
    foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
        set net [ntr_eco_report_net $block $name]
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            set fixed 1
        } elseif {![dict exists $touched_before [$net getName]]} {
            set held_named 1
        }
    }
    if {$held_named || !$fixed} {
        continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> bx1 by1 bx2 by2]} {
        error "HELD RETRY FAILED: marker without a box: $marker"
    }
    incr markers
    set box [lmap value [list $bx1 $by1 $bx2 $by2] {ord::microns_to_dbu $value}]
    foreach net [held_nets_near $block $box $margin $touched] {
        dict set touched [$net getName] $net
        incr added
        incr near_added
    }
}
if {$markers} {
    puts "HELD RETRY: $markers markers name no held signal net; $near_added held nets within [expr {$margin / double([$block getDbUnitsPerMicron])}] um of them join the touched nets"
}
if {$added == 0 && $rules_dropped == 0} {
    error "HELD RETRY FAILED: the route's report names no held signal net, none lies near its markers, and no touched net named has a rule to drop"
}
puts "HELD RETRY: $added held nets from the route's report join the touched nets, now [dict size $touched]"
write_held_edit $work_dir $touched
