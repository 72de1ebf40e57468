# Spare clusters and scan chains, after global placement

source $::env(NTR_FLOW)/ntr_util.tcl
source $::env(NTR_ROOT)/scripts/spare_cells.tcl

set block [ord::get_db_block]

if {[info exists ::env(NTR_GRANT_REGION)]} {
    source $::env(NTR_FLOW)/top_regions.tcl
}

# Scan chains
# Chains are given as clock port and scan port bits, for example
# "clk 0 1 2 3 ring_clk 20". The flops of each clock are cut into bands of
# equal count from south to north, one band a chain, and each band is walked
# in rows that turn at its ends, an even number of them, so that the chain
# starts and ends at the west edge where the scan ports are.
set chains [dict create]
foreach word $::env(NTR_SCAN_CHAINS) {
    if {[string is integer -strict $word]} {
        dict lappend chains $clock $word
    } else {
        set clock $word
        dict set chains $clock {}
    }
}
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {![ntr_is_scan_flop [$inst getMaster]]} {
        continue
    }
    set root [ntr_clock_root $inst]
    if {![dict exists $chains $root]} {
        error "Chains: [$inst getName] is clocked by '$root', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $root [list $inst $x $y]
}

proc ntr_chain_order {block flops} {
    set count [llength $flops]
    set by_y [lsort -integer -index 2 $flops]
    set height [ntr_um $block [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]]
    set rows [expr {max(2, 2 * int(round($height / 10.0)))}]
    set ordered {}
    for {set row 0} {$row < $rows} {incr row} {
        set first [expr {$row * $count / $rows}]
        set last [expr {($row + 1) * $count / $rows - 1}]
        set strip [lsort -integer -index 1 [lrange $by_y $first $last]]
        if {$row % 2} {
            set strip [lreverse $strip]
        }
        lappend ordered {*}$strip
    }
    return $ordered
}

proc ntr_detach_port {block bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    # Drop what drove the port's old net if that was only a tie or a buffer
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            break
        }
        set next "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

dict for {clock bits} $chains {
    if {![dict exists $by_clock $clock]} {
        error "Chains: no scan flops on clock $clock"
    }
    set flops [lsort -integer -index 2 [dict get $by_clock $clock]]
    set total [llength $flops]
    set count [llength $bits]
    for {set chain 0} {$chain < $count} {incr chain} {
        set bit [lindex $bits $chain]
        set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set scan_in [$block findBTerm "scan_in\[$bit\]"]
        set scan_out [$block findBTerm "scan_out\[$bit\]"]
        set previous [$scan_in getNet]
        if {[llength [$previous getITerms]]} {
            error "Chains: scan_in\[$bit\] already drives logic"
        }
        foreach item [ntr_chain_order $block $band] {
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$output getNet]
        }
        # The chain's last flop also drives logic, so the port gets a buffer
        # of its own, as buffer_ports gives every other output.
        ntr_detach_port $block $scan_out
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_${bit}_buffer"]
        [$buffer findITerm A] connect $previous
        set port_net [odb::dbNet_create $block "scan_out_${bit}_port"]
        [$buffer findITerm Y] connect $port_net
        $scan_out connect $port_net
        lassign [[lindex $item 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        puts "Chains: scan_in\[$bit\] to scan_out\[$bit\], [llength $band] flops on $clock"
    }
}

# Supply pins of the spares and port buffers, which came after the grid
# global_connect skips cells marked dont_touch, and the first full pass left
# every spare off its supplies, so their pins are joined here directly.
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect [dict get $supplies $type]
            $inst setDoNotTouch $held
        }
    }
}
global_connect

# Every endpoint constrained, chains included
ntr_require_constrained
