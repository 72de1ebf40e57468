# Port registers brought together on the clock tree
#
# The tree builder balances gated and free branches only coarsely, and the
# top's port registers came out 123 ps apart in the first full pass, against
# sign-off's 30 ps about their mean. Each leaf whose port registers are early
# gets delay cells in front of its driver, so that the driver still gives its
# registers a sharp edge. Sourced after the tree with propagated clocks.

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
set port_flops [ntr_port_flops]
if {![dict size $port_flops]} {
    error "Port skew: no register reaches a port"
}

# Leaves, by clock and by the net on their clock pins
dict for {inst flag} $port_flops {
    set root [ntr_clock_root $inst]
    if {$root eq ""} {
        error "Port skew: [$inst getName] has no clock port"
    }
    dict set port_flops $inst $root
}

proc ntr_port_leaves {port_flops} {
    set leaves {}
    dict for {inst root} $port_flops {
        set net [[$inst findITerm CLK] getNet]
        set arrival [ntr_rise_arrival [get_pins [$inst getName]/CLK]]
        if {$arrival eq ""} {
            error "Port skew: [$inst getName] gets no clock edge"
        }
        dict update leaves $root by_net {
            dict lappend by_net [$net getName] $arrival
        }
    }
    return $leaves
}

proc ntr_port_spread {by_net} {
    set all {}
    dict for {net arrivals} $by_net {
        lappend all {*}$arrivals
    }
    set all [lsort -real $all]
    return [list [lindex $all 0] [ntr_mean $all] [lindex $all end] \
        [lindex $all [expr {int(0.95 * ([llength $all] - 1))}]] [llength $all]]
}

proc ntr_port_report {port_flops heading} {
    dict for {root by_net} [ntr_port_leaves $port_flops] {
        lassign [ntr_port_spread $by_net] low mean high late count
        puts [format "Port skew %s, %s: %d port registers on %d leaves, %.1f to %.1f ps (mean %.1f, 95th percentile %.1f)" \
            $heading $root $count [dict size $by_net] $low $high $mean $late]
    }
}

ntr_port_report $port_flops before

# Delay in front of each early leaf
# Each clock aims 10 ps under its 95th percentile, so that a late outlier is
# not chased. Aimed at the latest register instead, the top's final placement
# took 630 delay cells rather than 170, and its port registers spread 117 ps
# rather than 78.
# A cell is picked by its rough delay at the slow corner into one buffer
# input, and the leaf's arrival is read again after each one.
set cells {
    HB4xp67_ASAP7_75t_L 90.0
    HB3xp67_ASAP7_75t_L 65.0
    HB2xp67_ASAP7_75t_L 45.0
    HB1xp67_ASAP7_75t_L 30.0
    BUFx2_ASAP7_75t_L 15.0
}
set inserted 0
dict for {root by_net} [ntr_port_leaves $port_flops] {
    lassign [ntr_port_spread $by_net] low mean high late count
    set target [expr {$late - 10.0}]
    dict for {net_name arrivals} $by_net {
        set net [$block findNet $net_name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set input_pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [dict exists $port_flops [$iterm getInst]]} {
                lappend sinks [get_pins [[$iterm getInst] getName]/CLK]
            }
        }
        lassign [$driver getLocation] x y
        set location [list [ntr_um $block $x] [ntr_um $block $y]]
        for {set stage 0} {$stage < 8} {incr stage} {
            set leaf_mean [ntr_mean [lmap pin $sinks {ntr_rise_arrival $pin}]]
            set need [expr {$target - $leaf_mean}]
            if {$need < 8.0} {
                break
            }
            set cell ""
            foreach {name delay} $cells {
                if {$delay <= $need} {
                    set cell $name
                    break
                }
            }
            if {$cell eq ""} {
                break
            }
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$driver getName]/$input_pin] \
                -location $location -buffer_name port_skew_$inserted -net_name port_skew_net_$inserted
            incr inserted
        }
    }
}
puts "Port skew: $inserted delay cells"
ntr_port_report $port_flops after
