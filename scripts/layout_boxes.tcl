# Writes the die, blockages and every placed instance of a database as boxes, one per line:
# kind x0 y0 x1 y1 (um). Kinds: die, macro, spare, flop, cell, blockage.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_WELLTAP" || [string match "*TAPCELL*" [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "spare*" [$inst getName]]} {
        set kind spare
    } elseif {[$master isSequential]} {
        set kind flop
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out
