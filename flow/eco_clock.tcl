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
# wires (EST-0027). The port registers' arrivals reported after the design
# repair rest on those estimates.

source $::env(NTR_FLOW)/ntr_util.tcl

# Output pin of an instance in the timer
proc ntr_eco_output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

proc ntr_eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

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

# Clock leaves whose port registers arrive late are fed from earlier on their
# clock path. Sign-off holds every port register within LIMIT (ps) of the mean
# of its clock's port registers. On the routed top the issue buffer's output
# registers, behind its head clock gate, spread from 862 to 955 ps at the slow
# corner against a mean of 830: that gate's subtree has a level that drives
# 50 fF through ten buffers (77 ps) and leaves of 131 ps. A late leaf's buffer
# is moved up its clock path, through buffers only, onto the net whose
# arrival, plus the buffer's present input wire delay, comes closest to taking
# the leaf's port registers to the clock's mean, if that halves the error.
proc ntr_eco_port_leaves {port_flops} {
    set leaves [dict create]
    dict for {inst flag} $port_flops {
        set root [ntr_clock_root $inst]
        set arrival [ntr_rise_arrival [sta::find_pin "[$inst getName]/CLK"]]
        if {$root eq "" || $arrival eq ""} {
            error "ECO: port register [$inst getName] has no clock or no arrival"
        }
        set net [[$inst findITerm CLK] getNet]
        dict update leaves $root by_net {
            dict lappend by_net [$net getName] $arrival
        }
    }
    return $leaves
}

proc ntr_eco_report_port_leaves {leaves limit heading} {
    dict for {root by_net} $leaves {
        set all [concat {*}[dict values $by_net]]
        set mean [ntr_mean $all]
        set over 0
        foreach arrival $all {
            if {abs($arrival - $mean) > $limit} {
                incr over
            }
        }
        puts [format "ECO port registers %s, %s: %d, %.1f to %.1f ps, mean %.1f, %d over %.1f ps from it" \
            $heading $root [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean $over $limit]
    }
}

# A leaf that is fed from earlier can leave behind it the delay cells that
# the tree's own port skew step put in front of it (flow/port_skew.tcl), now
# driving nothing: they are removed, up the chain for as long as a buffer or
# delay cell is left unloaded. Returns how many.
proc ntr_eco_remove_unloaded {net} {
    set removed 0
    while {![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend ::ntr_eco_nets [$input getName]
        incr removed
        set net $input
    }
    return $removed
}

proc ntr_eco_port_skew {limit} {
    set block [ord::get_db_block]
    set port_flops [ntr_port_flops]
    set leaves [ntr_eco_port_leaves $port_flops]
    ntr_eco_report_port_leaves $leaves $limit before
    set moved 0
    set removed 0
    dict for {root by_net} $leaves {
        set mean [ntr_mean [concat {*}[dict values $by_net]]]
        dict for {net_name arrivals} $by_net {
            set need [expr {[ntr_mean $arrivals] - $mean}]
            if {[tcl::mathfunc::max {*}$arrivals] <= $mean + 0.5 * $limit || $need <= 0} {
                continue
            }
            set buffer [ntr_eco_driver [$block findNet $net_name]]
            if {$buffer eq "" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
                puts [format "ECO: leaf %s, %.1f ps late, has no buffer to move" $net_name $need]
                continue
            }
            set input [$buffer findITerm A]
            set old_net [$input getNet]
            set arrival [ntr_rise_arrival [sta::find_pin "[$buffer getName]/A"]]
            set driver [ntr_eco_driver $old_net]
            set wire [expr {$arrival - [ntr_rise_arrival [ntr_eco_output_pin $driver]]}]
            set target [expr {$arrival - $need}]
            set best ""
            set best_miss [expr {$need / 2.0}]
            while {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                set net [[$driver findITerm A] getNet]
                set driver [ntr_eco_driver $net]
                if {$driver eq ""} {
                    break
                }
                set predicted [expr {[ntr_rise_arrival [ntr_eco_output_pin $driver]] + $wire}]
                if {abs($predicted - $target) < $best_miss} {
                    set best $net
                    set best_miss [expr {abs($predicted - $target)}]
                    set best_predicted $predicted
                }
            }
            if {$best eq ""} {
                puts [format "ECO: leaf %s, %.1f ps late, has no tap within half of that" $net_name $need]
                continue
            }
            set old_name [$old_net getName]
            $input disconnect
            $input connect $best
            lappend ::ntr_eco_nets $old_name [$best getName]
            puts [format "ECO: leaf %s, %.1f ps late: %s moved from %s to %s, input at %.1f ps, aimed at %.1f, %.1f expected" \
                $net_name $need [$buffer getName] $old_name [$best getName] $arrival $target $best_predicted]
            incr removed [ntr_eco_remove_unloaded $old_net]
            incr moved
        }
    }
    puts "ECO: $moved clock leaves fed from earlier, $removed buffers and delay cells left unloaded removed"
    return $port_flops
}
