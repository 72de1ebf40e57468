# Clock tree repairs of the post-route ECO (flow/eco.tcl)
#
# Each edit lists the names of the nets whose wires must go in
# ::ntr_eco_nets. The edits work from the arrivals and slews of the routed
# tree. The nets they change carry no extracted parasitics until the final
# report extracts the layout. A single net's estimate
# (est::estimate_parasitic_net) crashed here and an estimate from global
# routes stopped on untouched nets (RSZ-0074); the ECO now sets placement as
# the source of estimates, which the repairs apply to the nets they find
# edited (flow/eco.tcl). Before that the repairs saw these nets without
# wires (EST-0027).

source $::env(NTR_FLOW)/ntr_util.tcl

# Clock leaves whose registers see more slew than NTR_ECO_CLOCK_SLEW (ps, at
# the slow corner) are split: a copy of the leaf's buffer, fed from the same
# net, takes the half of the registers that lies farther from it. The routed
# top's worst leaves were 25 to 50 um long with 8 to 11 registers on a BUFx8
# (146 ps at the slow corner, 130 at typical, against sign-off's 60).
# The next buffer up in drive of the same threshold voltage, empty for the
# strongest
proc ntr_eco_stronger_buffer {master} {
    if {![regexp {^BUF(x\d+f?)_(ASAP7_75t_.*)$} [$master getName] -> size flavour]} {
        return ""
    }
    set sizes {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    foreach next [lrange $sizes [expr {$index + 1}] end] {
        set stronger [[ord::get_db] findMaster BUF${next}_$flavour]
        if {$stronger ne "NULL"} {
            return $stronger
        }
    }
    return ""
}

proc ntr_eco_split_leaves {limit} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set nets [$net getName] $net
        }
    }
    set split 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![string match clkload* [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
        if {$driver eq ""} {
            error "ECO: clock net $name over $limit ps has no driver"
        }
        set buffer [$driver getInst]
        set master [$buffer getMaster]
        if {![string match BUF* [$master getName]]} {
            puts "ECO: clock net $name over $limit ps is driven by [$master getName], not a buffer, and is left"
            continue
        }
        # A single register (a gate or a partition) gets a stronger buffer
        if {[llength $loads] < 2} {
            set stronger [ntr_eco_stronger_buffer $master]
            if {$stronger eq ""} {
                puts "ECO: clock net $name over $limit ps has one load and the strongest buffer, and is left"
            } else {
                $buffer swapMaster $stronger
                lappend ::ntr_eco_nets $name
                puts "ECO: clock net $name over $limit ps: [$buffer getName] from [$master getName] to [$stronger getName]"
            }
            continue
        }
        set input [[$buffer findITerm A] getNet]
        # The loads in order along their longer spread; the half farther from
        # the buffer moves to the copy.
        set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
        set half [expr {[llength $ordered] / 2}]
        set first [lrange $ordered 0 [expr {$half - 1}]]
        set second [lrange $ordered $half end]
        set here [lindex [$buffer getLocation] [expr {$axis - 1}]]
        set near_first [expr {abs([lindex $first 0 1] - $here) + abs([lindex $first end 1] - $here)}]
        set near_second [expr {abs([lindex $second 0 1] - $here) + abs([lindex $second end 1] - $here)}]
        set moved [expr {$near_first <= $near_second ? $second : $first}]
        set sum_x 0
        set sum_y 0
        foreach item $moved {
            lassign [[lindex $item 0] getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        set copy [odb::dbInst_create $block $master "[$buffer getName]_split"]
        set copy_net [odb::dbNet_create $block "${name}_split"]
        $copy_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $copy_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach item $moved {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $copy setPlacementStatus PLACED
        lappend ::ntr_eco_nets [$net getName] [$copy_net getName] [$input getName]
        incr split
    }
    puts "ECO: $split clock leaves over $limit ps split"
}
