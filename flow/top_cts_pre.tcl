# Top clock tree, before the tree builder: gates split by their banks, taps
# for the ungated registers, and only the leaf nets left to the builder
#
# The stock builder balanced the partitions' 340 ps of insertion inside by
# delay chains above every register of the top, which put the top's registers
# at 808 ps with 274 ps of skew. Here the builder makes one leaf tree under
# each gate and tap and nothing above them. The trunk that feeds the leaves
# and the partitions, with the padding that balances them, is built after it
# (top_trunk.tcl).

source $::env(NTR_FLOW)/ntr_util.tcl
source $::env(NTR_FLOW)/cts_pre.tcl

set block [ord::get_db_block]

# Partitions off the tree
set ::ntr_partition_clocks {}
foreach inst [ntr_insts_of $block ntr_partition] {
    set iterm [$inst findITerm clk]
    lappend ::ntr_partition_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "Clock tree: [llength $::ntr_partition_clocks] partition clock pins held off the tree"

# Register clock pins on a net; any other sink stops the run, since the trunk
# would leave it unclocked
proc ntr_register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[ntr_is_flop $master]} {
            lappend sinks $iterm
        } elseif {![string match ICG* [$master getName]]} {
            error "Clock tree: [[$iterm getInst] getName] ([$master getName]) on [$net getName] is neither a register nor a gate"
        }
    }
    return $sinks
}

proc ntr_pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list $x $y]
}

# Sinks in count groups by location: k-means, started from equal slices
# along the wider side of their bounding box
proc ntr_cluster {iterms count} {
    set points {}
    foreach iterm $iterms {
        lappend points [list {*}[ntr_pin_xy $iterm] $iterm]
    }
    if {$count <= 1} {
        return [list $iterms]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set size [expr {double([llength $points]) / $count}]
    set centres {}
    for {set group 0} {$group < $count} {incr group} {
        set slice [lrange $points [expr {int($group * $size)}] [expr {int(($group + 1) * $size) - 1}]]
        lappend centres [list [ntr_mean [lmap point $slice {lindex $point 0}]] \
                             [ntr_mean [lmap point $slice {lindex $point 1}]]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set group 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
                incr group
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set moved 0
        set next {}
        foreach group $members centre $centres {
            if {![llength $group]} {
                lappend next $centre
                continue
            }
            set centre_new [list [ntr_mean [lmap point $group {lindex $point 0}]] \
                                 [ntr_mean [lmap point $group {lindex $point 1}]]]
            if {$centre_new ne $centre} {
                set moved 1
            }
            lappend next $centre_new
        }
        set centres $next
        if {!$moved} {
            break
        }
    }
    set groups {}
    foreach group $members {
        if {[llength $group]} {
            lappend groups [lmap point $group {lindex $point 2}]
        }
    }
    return $groups
}

proc ntr_centre {iterms} {
    set points [lmap iterm $iterms {ntr_pin_xy $iterm}]
    return [list [expr {round([ntr_mean [lmap point $points {lindex $point 0}]])}] \
                 [expr {round([ntr_mean [lmap point $points {lindex $point 1}]])}]]
}

proc ntr_move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Gates by their banks
# Leaf nets get plain names, which the builder's -clk_nets can find. A gate is
# copied for each group of about NTR_CLOCK_GATE_FLOPS registers of
# its bank and placed at the group's centre. One gate for a 576-bit bank
# spread over 200 x 100 um took 320 ps to its registers, with 113 ps between
# the first and the last.
set gate_flops $::env(NTR_CLOCK_GATE_FLOPS)
set leaf_nets {}
set gates_added 0
foreach gate [ntr_insts_of $block ICG*] {
    set clock_net [[$gate findITerm CLK] getNet]
    if {![llength [$clock_net getBTerms]]} {
        error "Clock tree: [$gate getName] is not clocked straight from a clock port"
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks [ntr_register_sinks $output]
    set count [expr {max(1, round([llength $sinks] / double($gate_flops)))}]
    set name [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]
    set index 0
    foreach group [ntr_cluster $sinks $count] {
        if {$index == 0} {
            set copy $gate
            [$gate findITerm GCLK] disconnect
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy$index]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            incr gates_added
        }
        set net [odb::dbNet_create $block clknet_${name}_$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        ntr_move_sinks $group $net
        $copy setLocation {*}[ntr_centre $group]
        $copy setPlacementStatus PLACED
        lappend leaf_nets [$net getName]
        incr index
    }
    odb::dbNet_destroy $output
}
puts "Clock tree: $gates_added gate copies, [llength $leaf_nets] gated leaf nets"

# Taps for the ungated registers, in groups of about NTR_CLOCK_TAP_FLOPS
set tap_flops $::env(NTR_CLOCK_TAP_FLOPS)
set tap_master [[ord::get_db] findMaster $::env(NTR_CLOCK_TAP_CELL)]
set taps 0
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set bterm [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set net [$bterm getNet]
    set sinks [ntr_register_sinks $net]
    if {![llength $sinks]} {
        continue
    }
    set count [expr {max(1, round([llength $sinks] / double($tap_flops)))}]
    set index 0
    foreach group [ntr_cluster $sinks $count] {
        set name [regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]
        set tap [odb::dbInst_create $block $tap_master clkbuf_tap_${name}_$index]
        set tap_net [odb::dbNet_create $block clknet_tap_${name}_$index]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $net
        [$tap findITerm Y] connect $tap_net
        ntr_move_sinks $group $tap_net
        $tap setLocation {*}[ntr_centre $group]
        $tap setPlacementStatus PLACED
        lappend leaf_nets [$tap_net getName]
        incr taps
        incr index
    }
}
puts "Clock tree: $taps taps for ungated registers"
detailed_placement

# The builder makes trees on the leaf nets alone. Its repair of long clock
# nets is left out, because it would buffer the port's net before the trunk.
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets $leaf_nets]
