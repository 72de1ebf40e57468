# A placed partition written as a netlist with two scan faults: two links of
# chain 1 swapped, which cuts a loop of flops out of the chain, and one flop of
# chain 2 whose scan enable is tied low

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Next flop on a scan net, through buffers
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set flop [next_flop $output]
                if {$flop ne ""} {
                    return $flop
                }
            }
        }
    }
    return ""
}

proc chain_flops {block bit} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    while {[set flop [next_flop $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# Chain 1: flops 100 and 200 take each other's scan input
set chain [chain_flops $block 1]
set first [lindex $chain 100]
set second [lindex $chain 200]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "Case: [$first getName] and [$second getName] of chain 1 swapped"

# Chain 2: flop 300 on a tie-low net
set tie ""
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie [[$inst findITerm L] getNet]
        break
    }
}
set flop [lindex [chain_flops $block 2] 300]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $tie
puts "Case: [$flop getName] of chain 2 tied out of shift"

write_verilog $::env(CASE_NETLIST)
