# A held-wiring route that left violations, made ready for one more route:
# every signal net that the route's report names and that was held loses its
# wires and joins the touched nets, so that the next route may move it too.
# A held net can't give way to a touched one, and on the top's post-route
# ECO the first held route left 19 shorts, each between a touched net and a
# held one beside it.
source [file dirname [info script]]/held_edit.tcl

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

set handle [open $work_dir/revb_route_drc.rpt]
set report [read $handle]
close $handle
set added 0
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    # The report escapes a bus bit's brackets, as the database may too
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "HELD RETRY FAILED: net $name of the route's report is not in the edited database"
    }
    set name [$net getName]
    if {[dict exists $touched $name]} {
        continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set touched $name $net
    incr added
}
if {$added == 0} {
    error "HELD RETRY FAILED: the route's report names no held signal net"
}
puts "HELD RETRY: $added held nets from the route's report join the touched nets, now [dict size $touched]"
write_held_edit $work_dir $touched
