# Spare cells for revision B's partition change, on a routed database
#
# Each gate of the change connects registers whose nets it taps or feeds. It
# takes a free spare that can do its function and stands within SPARE_REACH um
# (x plus y, 25 by default, the spare grid's own bound) of one of them, the one
# with the least mean distance to all of them. SPARE_DB names the database.

source [file dirname [info script]]/../flow/ntr_util.tcl

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 25.0}]

# Gate, function and the registers around it. The gates are those of the
# specification's Revision B sketch with two changes, because the sketch as
# drawn missed the slew limit at SS: the recirculate NOR2 comes in two
# copies, one beside the resolution's update logic and one for the resolved
# recirculate and increment registers to the west, and these and
# key_below_limit read the pass limit from an inverter of their own on the
# register's QN, since the existing inverter stands 50 um away beside
# resolved_record[58]. The new status flop stands nearest the registers of
# the configuration answer.
set sketch {
    pass_limit_local inv   {u_pipeline/p2_record[58]$_DFFE_PP_ u_pipeline/sb_valid$_SDFF_PN0_}
    recirculate      nor2  {u_pipeline/p2_record[58]$_DFFE_PP_ u_pipeline/resolved_record[62]$_DFF_P_
                            u_pipeline/sb_valid$_SDFF_PN0_}
    recirculate_far  nor2  {u_pipeline/p2_record[58]$_DFFE_PP_ u_pipeline/resolved_recirculate$_DFFE_PP_
                            u_pipeline/sb_increment$_DFFE_PP_}
    recirculate_n    inv   {u_pipeline/resolved_recirculate$_DFFE_PP_ u_pipeline/sb_valid$_SDFF_PN0_}
    key_below_limit  nor2  {u_pipeline/p2_key_valid$_DFFE_PP_ u_pipeline/p2_record[58]$_DFFE_PP_
                            u_pipeline/sb_valid$_SDFF_PN0_}
    record_drop      oai21 {u_pipeline/p2_record[61]$_DFFE_PP_ u_pipeline/p2_record[58]$_DFFE_PP_
                            u_pipeline/resolved_record[61]$_DFF_P_}
    table_high_n     nand2 {u_pipeline/resolved_record[52]$_DFF_P_ u_pipeline/resolved_record[53]$_DFF_P_}
    done_valid       nor2  {u_pipeline/resolved_valid$_SDFF_PN0_ u_pipeline/resolved_recirculate$_DFFE_PP_}
    write_bit1_n     nand2 {u_config/descriptor_write$_DFFE_PP_ u_config/descriptor_wdata[1]$_DFFE_PP_}
    status_hit_n     nand2 {u_config/request_valid$_SDFF_PN0_ u_config/request_address[0]$_DFFE_PP_}
    drop_clear       nor2  {u_config/descriptor_write$_DFFE_PP_ u_config/request_valid$_SDFF_PN0_}
    drop_keep        nor2  {u_config/sticky_error$_SDFF_PN0_}
    drop_next        ao21  {u_pipeline/resolved_valid$_SDFF_PN0_ u_config/sticky_error$_SDFF_PN0_}
    drop_reset_n     nand2 {u_config/sticky_error$_SDFF_PN0_}
    drop_d           inv   {u_config/sticky_error$_SDFF_PN0_}
    drop_answer      nor2  {u_config/answer_valid$_SDFF_PN0_ u_config/sticky_error$_SDFF_PN0_}
    answer_bit1      ao21  {u_config/answer_status$_DFFE_PP_ u_config/cfg_rdata[1]$_DFFE_PP_}
    sticky_drop      flop  {u_config/sticky_error$_SDFF_PN0_ u_config/cfg_rdata[1]$_DFFE_PP_}
}

# Spare kinds that can stand in for a function: an AOI22 with its inputs in
# pairs is a NOR2, an OAI21 with both OR inputs joined is a NAND2, and a NAND2
# or NOR2 with its inputs joined is an inverter
set substitutes {
    nor2  {nor2 aoi22}
    nand2 {nand2 oai21}
    inv   {inv nand2 nor2}
    ao21  {ao21}
    oai21 {oai21}
    flop  {flop}
}

# A free spare has every input on its cluster's tie net and an unloaded output.
# A spare flop must also be clocked from the tree and pass its output on in a
# chain, directly or through hold buffers.
proc spare_state {inst} {
    set flop [ntr_is_flop [$inst getMaster]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$flop && $pin eq "CLK"} {
            if {![string match clknet_* $net_name]} {
                return "off the clock tree"
            }
        } elseif {$flop && $pin in {SE SI}} {
            if {$net_name eq ""} {
                return "no $pin"
            }
        } elseif {![string match spare_c*_low $net_name]} {
            return used
        }
    }
    if {!$flop} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            return used
        }
        return free
    }
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {[[$load getMTerm] getName] eq "SI" || [string match scan_out_* [$load_inst getName]]} {
                return free
            }
            if {[regexp {^(BUF|HB)} [[$load_inst getMaster] getName]]} {
                set next [[$load_inst findITerm Y] getNet]
            }
        }
        set net $next
    }
    return "not in a chain"
}

proc centre {inst} {
    set bbox [$inst getBBox]
    return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

# Spares by kind
set spares [dict create]
set states [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_([a-z0-9]+)_} [$inst getName] -> kind] || $kind eq "tie"} {
        continue
    }
    set state [spare_state $inst]
    dict incr states "$kind $state"
    if {$state eq "free"} {
        dict lappend spares $kind [list $inst {*}[centre $inst]]
    }
}
puts "Spares in the database, by kind and state:"
foreach key [lsort [dict keys $states]] {
    puts "  [dict get $states $key] $key"
}

# Each gate's registers, then the free spares of each kind within reach of any
set places [dict create]
foreach {gate function anchors} $sketch {
    foreach name $anchors {
        # the database keeps bus brackets in names escaped
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            puts "SPARE REACH FAILED: register $name is not in the database"
            exit 1
        }
        dict lappend places $gate [centre $inst]
    }
}

proc distance_um {block a b} {
    return [ntr_um $block [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# nearest and mean distance from a point to a gate's registers
proc reach_of {block point registers} {
    set distances {}
    foreach register $registers {
        lappend distances [distance_um $block $point $register]
    }
    return [list [tcl::mathfunc::min {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
}

puts "Free spares within $reach um of the change's registers:"
set registers {}
foreach list [dict values $places] {
    lappend registers {*}$list
}
dict for {kind list} $spares {
    set near 0
    foreach spare $list {
        if {[lindex [reach_of $block [lrange $spare 1 2] $registers] 0] <= $reach} {
            incr near
        }
    }
    puts "  $near $kind"
}

# Nearest free spare for each gate, scarce functions first
set taken [dict create]
set missing 0
set order {}
foreach function {flop ao21 oai21 nor2 nand2 inv} {
    foreach {gate gate_function anchors} $sketch {
        if {$gate_function eq $function} {
            lappend order $gate $function
        }
    }
}
puts "Gates of the change and the spares that take them (nearest and mean distance to its registers):"
foreach {gate function} $order {
    set registers [dict get $places $gate]
    set best ""
    set best_mean 1e9
    foreach kind [dict get $substitutes $function] {
        if {![dict exists $spares $kind]} {
            continue
        }
        foreach spare [dict get $spares $kind] {
            set name [[lindex $spare 0] getName]
            lassign [reach_of $block [lrange $spare 1 2] $registers] nearest mean
            if {![dict exists $taken $name] && $nearest <= $reach && $mean < $best_mean} {
                set best $name
                set best_nearest $nearest
                set best_mean $mean
            }
        }
    }
    if {$best eq ""} {
        puts [format "  %-16s %-5s no free spare within %.0f um" $gate $function $reach]
        incr missing
    } else {
        dict set taken $best 1
        puts [format "  %-16s %-5s %-22s %5.1f %5.1f um" $gate $function $best $best_nearest $best_mean]
    }
}

if {$missing} {
    puts "SPARE REACH FAILED: $missing of [expr {[llength $sketch] / 3}] gates without a free spare within $reach um"
    exit 1
}
puts "SPARE REACH PASS: [expr {[llength $sketch] / 3}] gates and flops, each with a free spare within $reach um"
