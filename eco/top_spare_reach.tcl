# Spare cells for revision B's top change, on a routed top
#
# Every gate and flop of the issue grant change takes a free spare that can
# do its function and stands within SPARE_REACH um (x plus y, 25 by default)
# of the grant region: the one nearest, on average, to the cells of A that the
# gate connects to and to the spares already taken by the gates it meets.
# SPARE_DB names the database, unless one is loaded already.

source [file dirname [info script]]/../flow/ntr_util.tcl

# A caller that has a database loaded already (top_slack_preview.tcl) keeps it
if {[[ord::get_db] getChip] eq "NULL"} {
    read_db $::env(SPARE_DB)
}
set block [ord::get_db_block]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 25.0}]

proc reach_failed {message} {
    puts "SPARE REACH FAILED: $message"
    exit 1
}

# Lookups
# Nets are found by the RTL's own names and checked against the registers
# and ports around them. Names that synthesis or repair made up are never
# used.
proc find_net {name} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        reach_failed "net $name is not in the database"
    }
    return $net
}

proc find_register {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || ![ntr_is_flop [$inst getMaster]]} {
        reach_failed "register $name is not in the database"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The net ahead of any placement or hold buffers on this one
proc unbuffered {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc inside {inst prefix} {
    return [expr {[string first $prefix [$inst getName]] == 0}]
}

set grant_prefix u_issue/u_grant/
set round_robin_prefix u_issue/u_grant/u_round_robin/
set grant_registers {}
foreach bit {0 1 2 3 4} {
    lappend grant_registers [find_register "u_issue/u_grant/u_round_robin/grant\[$bit\]\$_SDFF_PN0_"]
}

# Round-robin cells behind a net's buffers
proc reaches_round_robin {net depth} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[inside $inst $::round_robin_prefix]} {
            return 1
        }
        if {$depth < 8 && [is_buffer $inst] && [reaches_round_robin [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

# The round-robin's loads of a net. They may sit behind placement buffers
# inside the round-robin, which move with them, but a buffer outside it that
# feeds the round-robin may feed other logic too.
proc round_robin_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[inside $inst $::round_robin_prefix]} {
            lappend loads $iterm
        } elseif {[is_buffer $inst] && [reaches_round_robin [[$inst findITerm Y] getNet] 1]} {
            reach_failed "[$net getName] reaches the round-robin through buffer [$inst getName]"
        }
    }
    if {![llength $loads]} {
        reach_failed "0 loads of [$net getName] in the round-robin"
    }
    return $loads
}

# Tapped nets
set nets [dict create]

# The parser head's request comes into the grant from the parser judge
dict set nets parser_request [find_net head_request]
set driver [driver_of [dict get $nets parser_request]]
if {$driver eq "NULL" || [inside $driver $grant_prefix]} {
    reach_failed "head_request is not driven from outside the grant"
}

# Partition requests and room are the grant's own wires, read by the
# round-robin alone
foreach bit {1 2 3 4} {
    dict set nets request$bit [find_net "u_issue/u_grant/request\[$bit\]"]
}
dict set nets room [find_net u_issue/u_grant/room]
foreach name {request1 request2 request3 request4 room} {
    set driver [driver_of [dict get $nets $name]]
    if {$driver eq "NULL" || ![inside $driver $grant_prefix] || [inside $driver $round_robin_prefix]} {
        reach_failed "[[dict get $nets $name] getName] is not driven by the grant's request logic"
    }
}

# The parser grant being decided reaches grant[0]'s D through one gate, with
# the core reset beside it
dict set nets grant_next0 [find_net parser_grant_next]
set grant0_d [driver_of [unbuffered [[[lindex $grant_registers 0] findITerm D] getNet]]]
if {$grant0_d eq "NULL"} {
    reach_failed "grant\[0\] has no driver on its D"
}
set grant0_inputs {}
set grant0_sources {}
foreach iterm [$grant0_d getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend grant0_inputs [$iterm getNet]
        lappend grant0_sources [unbuffered [$iterm getNet]]
    }
}
if {[dict get $nets grant_next0] ni $grant0_sources} {
    reach_failed "parser_grant_next does not reach grant\[0\] at [$grant0_d getName]"
}

# The core reset at the grant's registers is the net of core_reset_n's
# buffer tree that enters grant[0]'s D gate
set reset_tree [dict create]
set pending [list [find_net core_reset_n]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set reset_tree [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
set reset_nets {}
foreach net $grant0_inputs {
    if {[dict exists $reset_tree [$net getName]]} {
        lappend reset_nets $net
    }
}
if {[llength $reset_nets] != 1} {
    reach_failed "[llength $reset_nets] nets of core_reset_n's tree at grant\[0\]'s D gate, where one was expected"
}
dict set nets reset_n [lindex $reset_nets 0]

# Loads that move: the round-robin's loads of the parser request and of each
# partition request
set load_groups [dict create]
foreach name {parser_request request1 request2 request3 request4} {
    dict set load_groups $name [round_robin_loads [dict get $nets $name]]
}

# Gates of the change: function, inputs in pin order (tapped nets, or other
# gates by name), and the group of loads that its output takes. An and2 is an
# AO21 with B left on the tie, an aoi21 an AOI22 with B1 and B2 joined, and a
# flop stores the inverse of its bit, so its QN gives the bit.
#
# The parser head's request is the top's slowest path, so it passes one gate
# of the change on each way into the round-robin: its own request through
# parser_pass, and each partition's through recirc_pass, an AOI21 of the
# request's inverse and the head's request with starved. (A first sketch used
# a NAND2 of the head's request and starved ahead of an AND2 for each
# partition: two gates on that path, and revision B's top missed setup by
# 217.1 ps at SS there, runs/tenth_pass.rst.) Spares are chosen in this
# order, so those gates take the nearest first.
set sketch {
    recirc_pass1    aoi21 {parser_request starved request_n1} request1
    recirc_pass2    aoi21 {parser_request starved request_n2} request2
    recirc_pass3    aoi21 {parser_request starved request_n3} request3
    recirc_pass4    aoi21 {parser_request starved request_n4} request4
    parser_pass     and2  {parser_request parser_clear}   parser_request
    request_n1      inv   {request1}                      {}
    request_n2      inv   {request2}                      {}
    request_n3      inv   {request3}                      {}
    request_n4      inv   {request4}                      {}
    parser_clear    ao21  {quiet_low quiet_high starved}  {}
    quiet_low       nor2  {request1 request2}             {}
    quiet_high      nor2  {request3 request4}             {}
    keep            nor2  {reset grant_next0}             {}
    loss0_d         nand2 {keep toggle0}                  {}
    loss1_d         nand2 {keep toggle1}                  {}
    loss2_d         nand2 {keep toggle2}                  {}
    starved_d       nand2 {keep starved_next}             {}
    loss0           flop  {loss0_d}                       {}
    loss1           flop  {loss1_d}                       {}
    loss2           flop  {loss2_d}                       {}
    starved         flop  {starved_d}                     {}
    reset           inv   {reset_n}                       {}
    step            and2  {parser_request room}           {}
    toggle0         xor2  {loss0 step}                    {}
    carry0          and2  {loss0 step}                    {}
    toggle1         xor2  {loss1 carry0}                  {}
    carry1          and2  {loss1 carry0}                  {}
    toggle2         xor2  {loss2 carry1}                  {}
    starved_next    ao21  {loss2 carry1 starved}          {}
}

# Spare kinds for each function: an AOI22 with its inputs in pairs is a
# NOR2, an OAI21 with A2 on the tie or an AOI22 with B1 and B2 on it is a
# NAND2, and a NAND2 or NOR2 with its inputs joined is an inverter. AO21 is
# the only non-inverting spare, so an AND2 has no other stand-in.
set substitutes {
    nor2  {nor2 aoi22}
    nand2 {nand2 oai21 aoi22}
    inv   {inv nand2 nor2}
    aoi21 {aoi22}
    and2  {ao21}
    ao21  {ao21}
    xor2  {xor2}
    flop  {flop}
}

# Spare flops
# A spare flop must be clocked from a leaf of the core clock's tree, through
# buffers and an even number of inverters but no clock gate, so that it
# counts on every rising edge, and its QN must go on in a chain, directly or
# through buffers.
proc clock_leaf_state {inst} {
    set net [[$inst findITerm CLK] getNet]
    set stages 0
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$bterm getName] ne "clk"} {
                return "clocked by [$bterm getName]"
            }
            if {$stages == 0} {
                return "off the clock tree"
            }
            if {$inversions % 2} {
                return "on an inverted clock"
            }
            return ok
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "off the clock tree"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return "behind clock gate [$driver getName]"
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return "off the clock tree"
        }
        incr stages
        set net [[$driver findITerm A] getNet]
    }
    return "off the clock tree"
}

proc chain_state {inst} {
    set net [[$inst findITerm QN] getNet]
    set chained 0
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {[$load isOutputSignal]} {
                continue
            }
            if {[[$load getMTerm] getName] eq "SI" || [string match scan_out_* [$load_inst getName]]} {
                set chained 1
            } elseif {[is_buffer $load_inst]} {
                set next [[$load_inst findITerm Y] getNet]
            } else {
                return used
            }
        }
        if {$chained} {
            return ok
        }
        set net $next
    }
    return "not in a chain"
}

# A free spare has every logic input on its cluster's tie net and an
# unloaded output
proc spare_state {inst} {
    set flop [ntr_is_flop [$inst getMaster]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$flop && $pin eq "CLK"} {
            continue
        }
        if {$flop && $pin in {SE SI}} {
            if {$net eq "NULL"} {
                return "no $pin"
            }
        } elseif {$net eq "NULL" || ![string match spare_c*_low [$net getName]]} {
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
    set clock [clock_leaf_state $inst]
    if {$clock ne "ok"} {
        return $clock
    }
    set chain [chain_state $inst]
    if {$chain ne "ok"} {
        return $chain
    }
    return free
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
if {![dict size $states]} {
    reach_failed "no spare cells in the database"
}
puts "Spares in the database, by kind and state:"
foreach key [lsort [dict keys $states]] {
    puts "  [dict get $states $key] $key"
}

# Each gate's cells of A: the drivers of the nets it taps and the loads it
# takes over
set functions [dict create]
set places [dict create]
set readers [dict create]
foreach {gate function inputs takes} $sketch {
    dict set functions $gate $function
    dict set places $gate {}
    foreach input $inputs {
        dict lappend readers $input $gate
    }
    set cells {}
    foreach input $inputs {
        if {[dict exists $nets $input]} {
            lappend cells [driver_of [dict get $nets $input]]
        }
    }
    if {$takes ne ""} {
        foreach iterm [dict get $load_groups $takes] {
            lappend cells [$iterm getInst]
        }
    }
    foreach cell [lsort -unique $cells] {
        dict lappend places $gate [centre $cell]
    }
}

proc distance_um {block a b} {
    return [ntr_um $block [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# nearest and mean distance from a point to a gate's cells
proc reach_of {block point cells} {
    set distances {}
    foreach cell $cells {
        lappend distances [distance_um $block $point $cell]
    }
    return [list [tcl::mathfunc::min {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
}

# Distance to the grant region's box (the top's NTR_GRANT_REGION), x plus y,
# zero inside
if {![info exists ::env(NTR_GRANT_REGION)] || [llength $::env(NTR_GRANT_REGION)] != 4} {
    reach_failed "NTR_GRANT_REGION does not give the grant region as x0 y0 x1 y1"
}
set region $::env(NTR_GRANT_REGION)
proc region_distance {block point} {
    lassign $::region x0 y0 x1 y1
    set x [ntr_um $block [lindex $point 0]]
    set y [ntr_um $block [lindex $point 1]]
    return [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
}

puts "Free spares within $reach um of the grant region (x $region):"
dict for {kind list} $spares {
    set near 0
    foreach spare $list {
        if {[region_distance $block [lrange $spare 1 2]] <= $reach} {
            incr near
        }
    }
    puts "  $near $kind"
}

# Nearest free spare for each gate, in the order of the sketch. A gate is
# drawn towards its cells of A and the spares already chosen for the gates
# it meets, or else towards the grant's registers.
set taken [dict create]
set spare_of [dict create]
set missing 0
puts "Gates of the change and their spares (distance to the nearest cell of A, mean distance to the cells and spares\
      it meets, distance to the grant region):"
foreach {gate function inputs takes} $sketch {
    set cells [dict get $places $gate]
    set own [llength $cells]
    foreach neighbour [concat $inputs [expr {[dict exists $readers $gate] ? [dict get $readers $gate] : {}}]] {
        if {[dict exists $spare_of $neighbour]} {
            lappend cells [centre [dict get $spare_of $neighbour]]
        }
    }
    if {![llength $cells]} {
        foreach register $grant_registers {
            lappend cells [centre $register]
        }
    }
    set best ""
    set best_mean 1e9
    foreach kind [dict get $substitutes $function] {
        if {![dict exists $spares $kind]} {
            continue
        }
        foreach spare [dict get $spares $kind] {
            set name [[lindex $spare 0] getName]
            if {[dict exists $taken $name] || [region_distance $block [lrange $spare 1 2]] > $reach} {
                continue
            }
            set mean [lindex [reach_of $block [lrange $spare 1 2] $cells] 1]
            if {$mean < $best_mean} {
                set best $spare
                set best_mean $mean
            }
        }
    }
    if {$best eq ""} {
        puts [format "  %-15s %-5s no free spare within %.0f um of the grant region" $gate $function $reach]
        incr missing
        continue
    }
    set inst [lindex $best 0]
    set nearest [expr {$own ? [format %5.1f [lindex [reach_of $block [lrange $best 1 2] [dict get $places $gate]] 0]] : "    -"}]
    dict set taken [$inst getName] 1
    dict set spare_of $gate $inst
    set extra ""
    if {$function eq "flop"} {
        set extra " clock [[[$inst findITerm CLK] getNet] getName], chain after [[[$inst findITerm SI] getNet] getName]"
    }
    puts [format "  %-15s %-5s %-22s %s %5.1f %5.1f um%s" $gate $function [$inst getName] $nearest $best_mean \
        [region_distance $block [lrange $best 1 2]] $extra]
}

if {$missing} {
    reach_failed "$missing of [dict size $functions] gates without a free spare within $reach um of the grant region"
}
puts "SPARE REACH PASS: [dict size $functions] gates and flops, each with a free spare within $reach um of the grant\
      region"
