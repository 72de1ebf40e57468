# Top clock trunk: from each clock port to every gate, tap and partition
# clock pin, padded so that all registers of a clock, the partitions' inside
# included, get their edge at the same time
#
# The core clock enters at the north edge's centre. A spine of buffers runs
# along the north strip just above the partition row, and each gate's or
# tap's branch leaves it at the node nearest to where it turns off: straight
# down into the north strip and the west column, or down the channel beside a
# partition to the south strip. The partitions take about 340 ps inside, so
# each partition pin has a feed of its own from the root along the same route,
# with no other load on the way: hung on the spine, the farthest pin came
# 341 ps after the port and every top register needed about 300 ps of delay
# cells to meet the partitions' registers.

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(NTR_TRUNK_CELL)]
set step [ntr_dbu $block $::env(NTR_TRUNK_STEP)]
set margin [ntr_dbu $block 2.0]

# Floorplan
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [ntr_insts_of $block ntr_partition]]
set row_top 0
foreach partition $partitions {
    set row_top [expr {max($row_top, [[$partition getBBox] yMax])}]
}
set spine_y [expr {$row_top + [ntr_dbu $block $::env(NTR_TRUNK_SPINE_OFFSET)]}]
set row_west [[[lindex $partitions 0] getBBox] xMin]
set channels [list [expr {$row_west - [ntr_dbu $block 4.0]}]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend channels [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
lappend channels [expr {[[[lindex $partitions end] getBBox] xMax] + [ntr_dbu $block 4.0]}]
set ::ntr_trunk_floorplan [dict create spine_y $spine_y row_top $row_top row_west $row_west channels $channels]

proc ntr_trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master clkbuf_trunk_$name]
    set net [odb::dbNet_create $block clknet_trunk_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Turning points from the spine to a sink: down into the strip or column
# where it stands, or down the nearest channel and along the south strip
proc ntr_trunk_path {x y} {
    dict with ::ntr_trunk_floorplan {}
    if {$y >= $row_top || $x < $row_west} {
        return [list [list $x $spine_y] [list $x $y]]
    }
    set best [lindex $channels 0]
    foreach channel $channels {
        if {abs($channel - $x) < abs($best - $x)} {
            set best $channel
        }
    }
    return [list [list $best $spine_y] [list $best $y] [list $x $y]]
}

# Points every step along a path, the first one at its start, so that a
# spine node drives only its branches' first pins, and the last at its end
proc ntr_trunk_points {path step} {
    set points [list [lindex $path 0]]
    set carried 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set at [expr {$step - $carried}]
        while {$at < $length} {
            set fraction [expr {double($at) / $length}]
            lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
            set at [expr {$at + $step}]
        }
        set carried [expr {$length - ($at - $step)}]
    }
    lappend points [lindex $path end]
    return $points
}

# Registers' clock pins below a net, through buffers
proc ntr_leaf_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[ntr_is_flop $master]} {
                lappend registers [get_pins [$inst getName]/CLK]
            } elseif {[regexp {^(BUF|HB)} [$master getName]] || [string match ICG* [$master getName]]} {
                set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return $registers
}

# Insertion inside a partition, from its slow and fast views
set inside {}
foreach variable {NTR_SLOW_MACRO_LIBS NTR_FAST_MACRO_LIBS} {
    foreach lib $::env($variable) {
        if {[string match *ntr_partition*.lib $lib]} {
            lappend inside [ntr_view_insertion $lib]
        }
    }
}
if {[llength $inside] != 2} {
    error "Clock trunk: expected one partition view in each of NTR_SLOW_MACRO_LIBS and NTR_FAST_MACRO_LIBS"
}

# Branches
# Each branch is {name sink_iterm inside_ps buffers}; a gate's or tap's inside
# is measured below it once the trunk stands.
set branches {}
set partition_nets {}
foreach entry $::ntr_partition_clocks {
    lassign $entry inst_name net_name
    dict set partition_nets $inst_name $net_name
}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set port_net [$port getNet]
    set clock_name [get_name $clock]
    set sinks {}
    foreach iterm [$port_net getITerms] {
        lappend sinks [list [[$iterm getInst] getName] $iterm ""]
    }
    foreach partition $partitions {
        if {[dict get $partition_nets [$partition getName]] eq [$port_net getName]} {
            set iterm [$partition findITerm clk]
            $iterm connect $port_net
            lappend sinks [list [$partition getName] $iterm $inside]
        }
    }

    # Root at the port, then the spine for a port on the north edge
    set box [$port getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set root_x [expr {min(max($port_x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set root_y [expr {min(max($port_y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }
    set root [ntr_trunk_buffer ${clock_name}_root $trunk_master $root_x $root_y $port_net]
    set spine [expr {$port_y >= $row_top}]

    set index 0
    foreach sink $sinks {
        lassign $sink sink_name iterm sink_inside
        lassign [$iterm getAvgXY] ok x y
        if {$spine && $sink_inside ne ""} {
            set path [list [list $root_x $root_y] [list $root_x $spine_y] {*}[ntr_trunk_path $x $y]]
        } elseif {$spine} {
            set path [ntr_trunk_path $x $y]
        } else {
            set path [list [list $root_x $root_y] [list $x $root_y] [list $x $y]]
        }
        lappend branches [list $clock_name $index $sink_name $iterm $sink_inside $path]
        incr index
    }

    # Spine nodes every step from the root's column, as far as the branches go
    set nodes [dict create]
    if {$spine} {
        set reach_west $root_x
        set reach_east $root_x
        foreach branch $branches {
            if {[lindex $branch 0] ne $clock_name} {
                continue
            }
            if {[lindex $branch 4] ne ""} {
                continue
            }
            set start_x [lindex $branch 5 0 0]
            set reach_west [expr {min($reach_west, $start_x)}]
            set reach_east [expr {max($reach_east, $start_x)}]
        }
        dict set nodes 0 [ntr_trunk_buffer ${clock_name}_spine_0 $trunk_master $root_x $spine_y $root]
        foreach direction {-1 1} {
            set previous [dict get $nodes 0]
            for {set k 1} {1} {incr k} {
                set x [expr {$root_x + $direction * $k * $step}]
                if {($direction < 0 && $x < $reach_west - $step / 2) || ($direction > 0 && $x > $reach_east + $step / 2)} {
                    break
                }
                set previous [ntr_trunk_buffer ${clock_name}_spine_[expr {$direction * $k}] $trunk_master \
                    $x $spine_y $previous]
                dict set nodes [expr {$direction * $k}] $previous
            }
        }
    }

    # Branch buffers, from the spine node nearest to where each turns off
    set built {}
    foreach branch $branches {
        lassign $branch branch_clock index sink_name iterm sink_inside path
        if {$branch_clock ne $clock_name} {
            lappend built $branch
            continue
        }
        if {$spine && $sink_inside ne ""} {
            set feed $root
        } elseif {$spine} {
            lassign [lindex $path 0] start_x start_y
            set k [expr {round(double($start_x - $root_x) / $step)}]
            while {![dict exists $nodes $k]} {
                set k [expr {$k > 0 ? $k - 1 : $k + 1}]
            }
            set feed [dict get $nodes $k]
            set path [linsert $path 0 [list [expr {$root_x + $k * $step}] $spine_y]]
        } else {
            set feed $root
        }
        set first [$feed getName]
        set number 0
        foreach point [ntr_trunk_points $path $step] {
            set feed [ntr_trunk_buffer ${clock_name}_${index}_$number $trunk_master {*}$point $feed]
            incr number
        }
        $iterm disconnect
        $iterm connect $feed
        lappend built [list $branch_clock $index $sink_name $iterm $sink_inside $path $first $number]
    }
    set branches $built
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk_*_spine_* [$inst getName]]} {
        puts [format "Clock trunk: %s at %.1f um, %.1f ps" [$inst getName] \
            [ntr_um $block [lindex [$inst getLocation] 0]] [ntr_rise_arrival [get_pins [$inst getName]/Y]]]
    }
}

# Padding
# Each branch gets delay cells in front of its last buffer until its
# registers' mean arrival meets the latest branch of its clock: coarse cells
# first, to within two fine cells of it, then fine ones
# (NTR_TRUNK_PADS, cells with a first guess of their delay). A guess on the
# long side keeps any branch from passing the target, and each cell's delay
# is read again after each pass.
set_propagated_clock [all_clocks]
proc ntr_branch_totals {branches} {
    estimate_parasitics -placement
    set totals {}
    foreach branch $branches {
        lassign $branch clock_name index sink_name iterm sink_inside
        set inst [$iterm getInst]
        set pin [get_pins $sink_name/[[$iterm getMTerm] getName]]
        set arrival [ntr_rise_arrival $pin]
        set early [get_property $pin arrival_min_rise]
        if {$arrival eq ""} {
            error "Clock trunk: $sink_name gets no clock edge"
        }
        if {$sink_inside ne ""} {
            lassign $sink_inside inside_slow inside_fast
            set total [expr {$arrival + $inside_slow}]
            set total_early [expr {$early + $inside_fast}]
        } else {
            set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
            set arrivals {}
            set earlies {}
            foreach register [ntr_leaf_registers [[$inst findITerm $output] getNet]] {
                set value [ntr_rise_arrival $register]
                if {$value ne ""} {
                    lappend arrivals $value
                    lappend earlies [get_property $register arrival_min_rise]
                }
            }
            if {![llength $arrivals]} {
                error "Clock trunk: no register below $sink_name"
            }
            set total [ntr_mean $arrivals]
            set total_early [ntr_mean $earlies]
        }
        dict set totals $clock_name,$index [list $arrival $total $total_early]
    }
    return $totals
}

set target [dict create]
set pads [dict create]
set round 0
# The cells go in front of the branch's last buffer, beside its sink, and
# every other one a step away from it: stacked at the spine's nodes, where
# the branches start, their wires overflowed global routing there.
proc ntr_branch_last {branch} {
    lassign $branch clock_name index sink_name iterm sink_inside path first number
    return [[ord::get_db_block] findInst clkbuf_trunk_${clock_name}_${index}_[expr {$number - 1}]]
}

proc ntr_pad_offset {x y offset} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach step [list [list $offset 0] [list -$offset 0] [list 0 $offset] [list 0 -$offset]] {
        lassign $step dx dy
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
            continue
        }
        set free 1
        foreach macro [ntr_macros $block] {
            set box [$macro getBBox]
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                set free 0
            }
        }
        if {$free} {
            return $step
        }
    }
    return {0 0}
}

set fine_ps [lindex $::env(NTR_TRUNK_PADS) end-1]
set kinds [expr {[llength $::env(NTR_TRUNK_PADS)] / 3}]
set kind 0
foreach {pad_cell pad_ps pad_offset} $::env(NTR_TRUNK_PADS) {
    incr kind
    set pad_offset [ntr_dbu $block $pad_offset]
    set pad_master [$db findMaster $pad_cell]
    set short_of [expr {$kind < $kinds ? 2 * $fine_ps : 0}]
    set branch_ps [dict create]
    for {set pass 1} {$pass <= 3} {incr pass} {
        incr round
        set totals [ntr_branch_totals $branches]
        if {$round == 1} {
            dict for {key value} $totals {
                set clock_name [lindex [split $key ,] 0]
                set total [lindex $value 1]
                if {![dict exists $target $clock_name] || $total > [dict get $target $clock_name]} {
                    dict set target $clock_name $total
                }
            }
            dict for {clock_name total} $target {
                puts [format "Clock trunk: %s target %.1f ps" $clock_name $total]
            }
            foreach branch $branches {
                lassign $branch clock_name index sink_name
                lassign [dict get $totals $clock_name,$index] arrival total
                puts [format "Clock trunk: unpadded %-8s %-50s pin %6.1f ps, registers %6.1f ps" \
                    $clock_name $sink_name $arrival $total]
            }
        }
        set added [dict create]
        foreach branch $branches {
            lassign $branch clock_name index
            set key $clock_name,$index
            set short [expr {[dict get $target $clock_name] - $short_of - [lindex [dict get $totals $key] 1]}]
            set cell_ps [expr {[dict exists $branch_ps $key] ? max($pad_ps, [dict get $branch_ps $key]) : $pad_ps}]
            set count [expr {int(floor($short / $cell_ps))}]
            if {$count <= 0} {
                continue
            }
            set head [ntr_branch_last $branch]
            set input [[$head findITerm A] getNet]
            lassign [$head getLocation] x y
            lassign [ntr_pad_offset $x $y $pad_offset] dx dy
            for {set number 0} {$number < $count} {incr number} {
                set pad_index [expr {[dict exists $pads $key] ? [dict get $pads $key] : 0}]
                set odd [expr {$number % 2}]
                set input [ntr_trunk_buffer ${clock_name}_${index}_pad$pad_index $pad_master \
                    [expr {$x + $odd * $dx}] [expr {$y + $odd * $dy}] $input]
                dict set pads $key [expr {$pad_index + 1}]
            }
            [$head findITerm A] disconnect
            [$head findITerm A] connect $input
            dict set added $key $count
        }
        puts [format "Clock trunk: round %d, %d %s at %.1f ps each" $round \
            [tcl::mathop::+ 0 {*}[dict values $added]] $pad_cell $pad_ps]
        if {![dict size $added]} {
            continue
        }
        detailed_placement

        # The cell's delay as placed, for the next pass
        set after [ntr_branch_totals $branches]
        set gains {}
        dict for {key count} $added {
            set gain [expr {([lindex [dict get $after $key] 1] - [lindex [dict get $totals $key] 1]) / $count}]
            dict set branch_ps $key $gain
            lappend gains $gain
        }
        set pad_ps [expr {max(3.0, [ntr_mean $gains])}]
    }
}

# A branch that came out more than half a fine cell late loses its last
# delay cells, one a pass
set tolerance [expr {$fine_ps / 2.0}]
for {set pass 1} {$pass <= 4} {incr pass} {
    set totals [ntr_branch_totals $branches]
    set removed 0
    foreach branch $branches {
        lassign $branch clock_name index
        set key $clock_name,$index
        if {[lindex [dict get $totals $key] 1] <= [dict get $target $clock_name] + $tolerance ||
            ![dict exists $pads $key] || [dict get $pads $key] == 0} {
            continue
        }
        set last [expr {[dict get $pads $key] - 1}]
        set pad [$block findInst clkbuf_trunk_${clock_name}_${index}_pad$last]
        set head [ntr_branch_last $branch]
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm Y] getNet]
        [$head findITerm A] disconnect
        [$head findITerm A] connect $input
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
        dict set pads $key $last
        incr removed
    }
    puts "Clock trunk: $removed late branches lost a delay cell"
    if {!$removed} {
        break
    }
}

# Report
set totals [ntr_branch_totals $branches]
foreach branch $branches {
    lassign $branch clock_name index sink_name iterm
    lassign [dict get $totals $clock_name,$index] arrival total early
    set pad_count [expr {[dict exists $pads $clock_name,$index] ? [dict get $pads $clock_name,$index] : 0}]
    puts [format "Clock trunk: %-8s %-50s pin %6.1f ps, registers %6.1f ps late, %6.1f early, %d delay cells" \
        $clock_name $sink_name $arrival $total $early $pad_count]
}
