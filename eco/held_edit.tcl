# Placement snapshots and the edited database for the held-wiring route

proc placement_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $snapshot
}

# Count of cells added, removed, moved or resized, each changed one printed
proc placement_changes {before after label} {
    set changed 0
    dict for {name state} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $state} {
            puts "$label: $name was $state, now [expr {[dict exists $after $name] ? [dict get $after $name] : {removed}}]"
            incr changed
        }
    }
    incr changed [expr {[dict size $after] - [dict size $before]}]
    return $changed
}

# The touched nets lose their wires, and their names and the edited database
# are written for partition_route.tcl and partition_splice.tcl. Every other
# net keeps its wiring.
proc write_held_edit {work_dir touched} {
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set handle [open $work_dir/revb_touched_nets.txt w]
    foreach name [lsort [dict keys $touched]] {
        puts $handle $name
    }
    close $handle
    write_db $work_dir/revb_edit.odb
    write_def $work_dir/revb_edit.def
}
