# After the clock tree: SRAM clock pins onto the register tree, port budgets
# against the built tree, then timing repair
#
# The flow's own repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING),
# because the port budgets count from the registers' mean clock arrival, which
# exists only now: the SDC is read again with the tree marked as built.

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]

# The nets below a clock net, through buffers only, that drive flops, with
# their drivers. Gates and inverters end the search: their outputs are other
# clocks.
proc ntr_clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set sinks 0
        set driver ""
        foreach iterm [$current getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                set out [[$iterm getInst] findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            } elseif {[ntr_is_flop $master]} {
                incr sinks
            }
        }
        if {$sinks && $driver ne ""} {
            lappend leaves [list $current $driver]
        }
    }
    return $leaves
}

# Each SRAM gets a clock buffer of its own beside its pins, fed from two
# levels above the nearest register leaf, so that it is clocked a little
# ahead of the registers that write it. Hung on a leaf net itself, four macro
# pins of 25 fF each slowed that leaf and its registers by 90 ps, and every
# SRAM input then needed 90 ps of hold buffers.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set by_inst [dict create]
foreach entry $::ntr_sram_clocks {
    lassign $entry inst_name pin_name net_name
    dict lappend by_inst $inst_name [list $pin_name $net_name]
}
dict for {inst_name pins} $by_inst {
    set inst [$block findInst $inst_name]
    set net_name [lindex $pins 0 1]
    set net [$block findNet $net_name]
    set iterm [$inst findITerm [lindex $pins 0 0]]
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_distance 0
    foreach leaf [ntr_clock_leaves $net] {
        lassign $leaf leaf_net driver
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "Clock tree: no register leaf below $net_name for $inst_name"
    }
    set feed [[[$best getInst] findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
            break
        }
    }
    set name [regsub -all {[^A-Za-z0-9_]+} $inst_name _]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
    set output [odb::dbNet_create $block clknet_sram_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
        lassign $pin pin_name net_name
        if {$net_name ne [$net getName]} {
            error "Clock tree: $inst_name has clock pins on two nets"
        }
        [$inst findITerm $pin_name] connect $output
    }
    $buffer setLocation [expr {int($px) - 2000}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s clocked by %s from %s" $inst_name [$buffer getName] [$feed getName]]
}
global_connect
detailed_placement

# Hold buffers
# The SRAM inputs need 50 ps of hold, and the top's scan paths up to 140 ps
# at FF. The platform bars the HB delay cells with every other xp cell, which
# leaves chains of BUFx2 as the only delay: the top's hold repair then ran out
# of buffers (RSZ-0060 at 10,734).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(NTR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# A level may bound the setup repair (NTR_CTS_SETUP_ITERATIONS): on the top's
# scaled wire estimates, repair stalled at -138 ps on one path for half an
# hour without gain.
set setup_limit {}
if {[info exists ::env(NTR_CTS_SETUP_ITERATIONS)] && $::env(NTR_CTS_SETUP_ITERATIONS) ne ""} {
    set setup_limit [list -max_iterations $::env(NTR_CTS_SETUP_ITERATIONS)]
}
repair_timing_helper -setup {*}$setup_limit
repair_timing_helper -hold

# An HB4 put on an input port for hold takes 190 ps at SS, which broke a
# clock gate's enable at the top, so setup is repaired once more.
repair_timing_helper -setup {*}$setup_limit
source $::env(NTR_FLOW)/hold_patch.tcl
ntr_hold_patch 4
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
