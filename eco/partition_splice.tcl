# Revision B's new wires put into the edited partition, written for the flow's final report

set work_dir $::env(OBJECTS_DIR)
set results_dir $::env(RESULTS_DIR)

read_db $work_dir/revb_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Wires
set encoder [odb::new_dbWireEncoder]
set net NULL
set nets 0
# A rule line follows the path or junction that it belongs to, so each of
# those is begun once the next line is known.
proc layer_rule {fields} {
    lassign $fields rule_name layer_name
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        set rule [[ord::get_db_tech] findNonDefaultRule $rule_name]
    }
    if {$rule eq "NULL"} {
        error "REVB SPLICE FAILED: no non-default rule $rule_name in the edited database"
    }
    set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer_name]]
    if {$layer_rule eq "NULL"} {
        error "REVB SPLICE FAILED: rule $rule_name has nothing for $layer_name"
    }
    return $layer_rule
}

set handle [open $work_dir/revb_wires.txt]
set lines [split [read $handle] \n]
close $handle
set rules 0
for {set line_index 0} {$line_index < [llength $lines]} {incr line_index} {
    set line [lindex $lines $line_index]
    if {$line eq ""} {
        continue
    }
    set fields [lassign $line kind]
    set next_fields [lassign [lindex $lines [expr {$line_index + 1}]] next_kind]
    set rule {}
    if {$kind in {path junction} && $next_kind eq "rule"} {
        set rule [layer_rule $next_fields]
        incr line_index
        incr rules
    }
    switch $kind {
        net {
            if {$net ne "NULL"} {
                $encoder end
            }
            set net [$block findNet [lindex $fields 0]]
            if {$net eq "NULL"} {
                error "REVB SPLICE FAILED: net [lindex $fields 0] is not in the edited database"
            }
            if {[$net getWire] ne "NULL"} {
                error "REVB SPLICE FAILED: net [$net getName] already has a wire"
            }
            $encoder begin [odb::dbWire_create $net]
            set points [dict create]
            incr nets
        }
        path {
            $encoder newPath [$tech findLayer [lindex $fields 0]] ROUTED {*}$rule
        }
        junction {
            $encoder newPath [dict get $points [lindex $fields 0]] ROUTED {*}$rule
        }
        rule {
            error "REVB SPLICE FAILED: a rule line after neither a path nor a junction: '$line'"
        }
        point {
            lassign $fields index x y extension
            if {$extension eq ""} {
                dict set points $index [$encoder addPoint $x $y]
            } else {
                dict set points $index [$encoder addPoint $x $y $extension]
            }
        }
        tech_via {
            lassign $fields index name
            dict set points $index [$encoder addTechVia [$tech findVia $name]]
        }
        via {
            # A via that the router generated is made here too, box by box
            lassign $fields index name boxes
            set via [$block findVia $name]
            if {$via eq "NULL"} {
                set via [odb::dbVia_create $block $name]
                foreach box $boxes {
                    lassign $box layer x1 y1 x2 y2
                    odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
                }
            }
            dict set points $index [$encoder addVia $via]
        }
        rect {
            $encoder addRect {*}$fields
        }
        default {
            error "REVB SPLICE FAILED: unknown line '$line'"
        }
    }
}
if {$net ne "NULL"} {
    $encoder end
}

# Every touched net with two pins or more has its wire
set handle [open $work_dir/revb_touched_nets.txt]
set touched [split [string trim [read $handle]] \n]
close $handle
set unrouted {}
foreach name $touched {
    set touched_net [$block findNet $name]
    if {[$touched_net getWire] eq "NULL" && [llength [$touched_net getITerms]] + [llength [$touched_net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "REVB SPLICE FAILED: [llength $unrouted] touched nets without wires: [lrange $unrouted 0 9]"
}

# Results for the flow's final report
write_db $results_dir/6_1_fill.odb
file copy -force $::env(REVB_ECO_FROM)/6_final.sdc $results_dir/6_1_fill.sdc
file copy -force $::env(REVB_ECO_FROM)/6_final.sdc $results_dir/6_final.sdc
puts "REVB SPLICE PASS: $nets nets given their new wires ($rules paths with a non-default rule), [llength $touched] touched"
