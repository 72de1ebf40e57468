# Revision B of the partition, wired from revision A's spare cells on its routed database

set source_dir $::env(REVB_ECO_FROM)
set output_dir $::env(REVB_ECO_OUT)
file mkdir $output_dir

# Spare for each gate
# spare_reach.tcl reads the database and stops if any gate of the change has
# no free spare. Its choices are kept in the order of its gates, so they are
# paired with that order here rather than chosen a second time.
set ::env(SPARE_DB) $source_dir/6_final.odb
source [file dirname [info script]]/spare_reach.tcl

set functions [dict create]
foreach {gate function anchors} $sketch {
    dict set functions $gate $function
}
set spare_of [dict create]
foreach {gate function} $order spare [dict keys $taken] {
    dict set spare_of $gate [$block findInst $spare]
}
if {[dict size $spare_of] != [dict size $functions]} {
    error "REVB ECO FAILED: [dict size $spare_of] spares chosen for [dict size $functions] gates"
}

# Placement before the change
proc placement_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $snapshot
}
set placement_before [placement_snapshot $block]

# Incremental global routing follows every net made or connected from here on
global_route -start_incremental

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "REVB ECO FAILED: net $name is not in the database"
    }
    return $net
}

proc find_pin {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "REVB ECO FAILED: cell $inst_name is not in the database"
    }
    return [$inst findITerm $pin]
}

# Every register is a scan flop with QN only
proc register_qn {name} {
    return [[find_pin $name QN] getNet]
}

# The net ahead of any placement or hold buffers on this one
proc unbuffered {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Tapped nets
set nets [dict create]
dict set nets resolve_recirculate   [find_net u_pipeline/resolve_recirculate]
dict set nets resolve_recirculate_n [find_net u_pipeline/u_resolve/_0594_]
dict set nets pass_limit            [find_net {u_pipeline/p2_record\[58\]}]
dict set nets pass_limit_n          [register_qn {u_pipeline/p2_record\[58\]$_DFFE_PP_}]
dict set nets key_valid             [find_net u_pipeline/p2_key_valid]
dict set nets key_valid_n           [register_qn {u_pipeline/p2_key_valid$_DFFE_PP_}]
dict set nets drop_in               [find_net {u_pipeline/p2_record\[61\]}]
dict set nets drop_in_n             [register_qn {u_pipeline/p2_record\[61\]$_DFFE_PP_}]
dict set nets table_52              [find_net {resolved_record\[52\]}]
dict set nets table_53              [find_net {resolved_record\[53\]}]
dict set nets resolved_valid_n      [register_qn {u_pipeline/resolved_valid$_SDFF_PN0_}]
dict set nets resolved_recirculate  [find_net resolved_recirculate]
dict set nets write                 [find_net descriptor_write]
dict set nets write_data_1          [find_net {descriptor_wdata\[1\]}]
dict set nets status_request        [find_net u_config/_0422_]
dict set nets address_0_n           [register_qn {u_config/request_address\[0\]$_DFFE_PP_}]
dict set nets answer_valid_n        [register_qn {u_config/answer_valid$_SDFF_PN0_}]
dict set nets answer_status         [find_net u_config/_0376_]
dict set nets answer_other          [find_net u_config/_0158_]
dict set nets reset_n               [[find_pin u_config/_1440_ A2] getNet]

# The new flop keeps its spare QN net, which already carries the scan chain on
dict set nets sticky_drop_n [[[dict get $spare_of sticky_drop] findITerm QN] getNet]

# Outputs of the spare gates
foreach gate [dict keys $functions] {
    if {$gate eq "sticky_drop"} {
        continue
    }
    set name revb_$gate
    if {[$block findNet $name] ne "NULL"} {
        error "REVB ECO FAILED: net $name already exists, so this database has had the change"
    }
    dict set nets $gate [odb::dbNet_create $block $name]
}

# Gate inputs, in pin order (A B, A1 A2 B, D)
set gate_inputs {
    recirculate      {resolve_recirculate_n pass_limit}
    recirculate_n    {recirculate}
    key_below_limit  {key_valid_n pass_limit}
    record_drop      {resolve_recirculate_n pass_limit_n drop_in_n}
    table_high_n     {table_52 table_53}
    done_valid       {resolved_valid_n resolved_recirculate}
    write_bit1_n     {write write_data_1}
    status_hit_n     {status_request address_0_n}
    drop_clear       {write_bit1_n status_hit_n}
    drop_keep        {sticky_drop_n drop_clear}
    drop_next        {done_valid table_high_n drop_keep}
    drop_reset_n     {drop_next reset_n}
    drop_d           {drop_reset_n}
    drop_answer      {answer_valid_n sticky_drop_n}
    answer_bit1      {drop_answer answer_status answer_other}
    sticky_drop      {drop_d}
}

# Spare pins for each input, by function and the spare kind standing in for it
set spare_pins {
    nor2,nor2   {A B}
    nor2,aoi22  {{A1 A2} {B1 B2}}
    nand2,nand2 {A B}
    nand2,oai21 {{A1 A2} B}
    inv,inv     {A}
    inv,nand2   {{A B}}
    inv,nor2    {{A B}}
    ao21,ao21   {A1 A2 B}
    oai21,oai21 {A1 A2 B}
    flop,flop   {D}
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Spare gates
dict for {gate inputs} $gate_inputs {
    set spare [dict get $spare_of $gate]
    regexp {^spare_c\d+_([a-z0-9]+)_} [$spare getName] -> kind
    set function [dict get $functions $gate]
    set pins [dict get $spare_pins $function,$kind]
    # Spares are kept dont-touch so that repair leaves them alone. The flag
    # is lifted for the rewiring and set again, because the gate now carries
    # the change.
    $spare setDoNotTouch 0
    if {[llength $pins] != [llength $inputs]} {
        error "REVB ECO FAILED: $gate has [llength $inputs] inputs and its $kind spare [llength $pins]"
    }
    foreach input $inputs group $pins {
        foreach pin $group {
            move_pin [$spare findITerm $pin] [dict get $nets $input]
        }
    }
    if {$function ne "flop"} {
        set output [$spare findITerm Y]
        if {[$output getNet] ne "NULL"} {
            error "REVB ECO FAILED: output of [$spare getName] is already on [[$output getNet] getName]"
        }
        move_pin $output [dict get $nets $gate]
    }
    $spare setDoNotTouch 1
    puts [format "REVB ECO: %-16s %-5s on %s" $gate $function [$spare getName]]
}

# Loads that move to the new gates: cell, pin, net it leaves (ahead of any
# buffers), net it joins. Mask bit 47 (u_resolve/_1270_) stays on
# resolve_recirculate, so a dropped packet keeps the mask it would have
# recirculated with.
set moved_loads {
    u_pipeline/_3161_                          A2 resolve_recirculate   recirculate
    u_pipeline/u_resolve/_1271_                B  resolve_recirculate   recirculate
    u_pipeline/_3173_                          D  resolve_recirculate   recirculate
    u_pipeline/u_resolve/_1276_                A2 resolve_recirculate_n recirculate_n
    u_pipeline/u_resolve/_1275_                B  key_valid             key_below_limit
    {u_pipeline/resolved_record\[61\]$_DFF_P_} D  drop_in               record_drop
    {u_config/cfg_rdata\[1\]$_DFFE_PP_}        D  answer_other          answer_bit1
}
foreach {inst_name pin old new} $moved_loads {
    set iterm [find_pin $inst_name $pin]
    set current [$iterm getNet]
    if {$current eq "NULL" || [unbuffered $current] ne [dict get $nets $old]} {
        error "REVB ECO FAILED: $inst_name/$pin is not on [[dict get $nets $old] getName]"
    }
    move_pin $iterm [dict get $nets $new]
}

# Connection checks
dict for {gate spare} $spare_of {
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [string match spare_c*_low [$net getName]]
            && [[$iterm getMTerm] getName] ni {SE SI}} {
            error "REVB ECO FAILED: [$spare getName]/[[$iterm getMTerm] getName] is still tied low"
        }
    }
    if {$gate ne "sticky_drop"} {
        set net [dict get $nets $gate]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers != 1 || $loads == 0} {
            error "REVB ECO FAILED: [$net getName] has $drivers drivers and $loads loads"
        }
    }
}

# Placement must be exactly A's
set placement_after [placement_snapshot $block]
set changed 0
dict for {name state} $placement_before {
    if {![dict exists $placement_after $name] || [dict get $placement_after $name] ne $state} {
        puts "REVB ECO: $name was $state, now [expr {[dict exists $placement_after $name] ? [dict get $placement_after $name] : {removed}}]"
        incr changed
    }
}
incr changed [expr {[dict size $placement_after] - [dict size $placement_before]}]
if {$changed} {
    error "REVB ECO FAILED: $changed cells added, removed, moved or resized"
}
puts "REVB ECO: [dict size $placement_after] cells, each with A's master, location, orientation and status"

# Reroute the touched nets
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "REVB ECO: [dict size $touched] nets touched and rerouted"
global_route -end_incremental

set route_start [clock seconds]
detailed_route -output_drc $output_dir/5_route_drc.rpt -droute_end_iter 12 -verbose 1
set violations [detailed_route_num_drvs]
puts "REVB ECO: detailed route took [expr {[clock seconds] - $route_start}] s and left $violations violations"

set unrouted {}
foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# The route must not have moved anything either
set placement_routed [placement_snapshot $block]
if {$placement_routed ne $placement_after} {
    error "REVB ECO FAILED: placement changed during routing"
}

# Fillers, taps and decaps stay out of the netlist, as in A's 6_final.v
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_only [$master getName]
        }
    }
}

write_db $output_dir/6_final.odb
write_verilog -remove_cells $physical_only $output_dir/6_final.v

if {[llength $unrouted]} {
    error "REVB ECO FAILED: [llength $unrouted] touched nets without wires: [lrange $unrouted 0 9]"
}
if {$violations > 0} {
    error "REVB ECO FAILED: $violations routing violations left"
}
puts "REVB ECO PASS: [dict size $spare_of] spares wired, [dict size $touched] nets rerouted, placement unchanged"
