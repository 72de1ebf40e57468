# Revision B's partition against A's: same cells in the same places, and A's wiring on every untouched net

foreach variable {REVB_WIRING_A REVB_WIRING_B REVB_WIRING_TOUCHED} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "REVB WIRING FAILED: $variable does not name a file"
        exit 1
    }
}

read_db $::env(REVB_WIRING_A)
set block_a [ord::get_db_block]
set db_b [odb::dbDatabase_create]
odb::read_db $db_b $::env(REVB_WIRING_B)
set block_b [[$db_b getChip] getBlock]

set touched [dict create]
set handle [open $::env(REVB_WIRING_TOUCHED)]
foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} {
        dict set touched $name 1
    }
}
close $handle

# Cells
set cells_changed {}
foreach inst [$block_a getInsts] {
    set other [$block_b findInst [$inst getName]]
    if {$other eq "NULL" || [[$other getMaster] getName] ne [[$inst getMaster] getName]
        || [$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
        lappend cells_changed [$inst getName]
    }
}
if {[llength [$block_b getInsts]] != [llength [$block_a getInsts]]} {
    lappend cells_changed "([llength [$block_b getInsts]] cells against [llength [$block_a getInsts]])"
}

# Wires, code by code
proc wire_codes {wire} {
    if {$wire eq "NULL"} {
        return {}
    }
    set codes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    return $codes
}

proc special_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            lappend boxes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $boxes
}

set start [clock seconds]
set kept 0
set rerouted 0
set differ {}
foreach net [$block_a getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} {
        incr rerouted
        continue
    }
    set other [$block_b findNet $name]
    if {$other eq "NULL"} {
        lappend differ "$name (missing)"
        continue
    }
    set wire [$net getWire]
    set other_wire [$other getWire]
    if {[$net isSpecial]} {
        set same [expr {[special_boxes $net] eq [special_boxes $other]}]
    } elseif {$wire eq "NULL" || $other_wire eq "NULL"} {
        set same [expr {$wire eq "NULL" && $other_wire eq "NULL"}]
    } else {
        set same [expr {[$wire length] == [$other_wire length] && [wire_codes $wire] eq [wire_codes $other_wire]}]
    }
    if {$same} {
        incr kept
    } else {
        lappend differ $name
    }
}
puts "REVB WIRING: $kept nets compared in [expr {[clock seconds] - $start}] s, $rerouted touched"

if {[llength $cells_changed]} {
    puts "REVB WIRING FAILED: [llength $cells_changed] cells differ from A: [join [lrange $cells_changed 0 9] { }]"
    exit 1
}
if {[llength $differ]} {
    puts "REVB WIRING FAILED: [llength $differ] untouched nets differ from A: [join [lrange $differ 0 9] { }]"
    exit 1
}
puts "REVB WIRING PASS: [llength [$block_a getInsts]] cells as in A, $kept untouched nets with A's wiring"
