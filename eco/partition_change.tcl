# Revision B of the partition: the pass-limit change wired from A's spare cells

set source_dir $::env(REVB_ECO_FROM)
set work_dir $::env(OBJECTS_DIR)
file mkdir $work_dir

# Free spares
# spare_reach.tcl reads the database, lists the free spares of each kind and
# stops if any gate of the change has none within reach of its registers.
set ::env(SPARE_DB) $source_dir/6_final.odb
source [file dirname [info script]]/spare_reach.tcl

set functions [dict create]
foreach {gate function anchors} $sketch {
    dict set functions $gate $function
}

# Placement before the change
source [file dirname [info script]]/held_edit.tcl
set placement_before [placement_snapshot $block]

# Lookups
# Nets are found from the RTL's own net names, the registers' pins and the
# reset port. Gate and net names that synthesis made up are never used, so a
# rebuild of A from the same RTL keeps this script working.
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "REVB ECO FAILED: net $name is not in the database"
    }
    return $net
}

proc find_register {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || ![ntr_is_flop [$inst getMaster]]} {
        error "REVB ECO FAILED: register $name is not in the database"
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

# Every register is a scan flop with QN only
proc register_qn {name} {
    return [[[find_register $name] findITerm QN] getNet]
}

proc register_d {name} {
    return [unbuffered [[[find_register $name] findITerm D] getNet]]
}

# The one input pin on a net within the logic that feeds a register's D,
# searched through gates and buffers but not through other registers
proc cone_load {register net} {
    set frontier [list [[find_register $register] findITerm D]]
    set seen [dict create]
    set found {}
    for {set depth 0} {$depth < 10 && [llength $frontier]} {incr depth} {
        set next {}
        foreach iterm $frontier {
            set input_net [$iterm getNet]
            if {$input_net eq "NULL"} {
                continue
            }
            if {$input_net eq $net} {
                lappend found $iterm
                continue
            }
            set driver [driver_of $input_net]
            if {$driver eq "NULL" || [dict exists $seen $driver] || [ntr_is_flop [$driver getMaster]]} {
                continue
            }
            dict set seen $driver 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        error "REVB ECO FAILED: [llength $found] loads of [$net getName] feed $register, where one was expected"
    }
    # A buffer here may feed other logic too, which must not move with it
    set load [lindex $found 0]
    if {[is_buffer [$load getInst]]} {
        error "REVB ECO FAILED: [$net getName] reaches $register through buffer [[$load getInst] getName]"
    }
    return $load
}

# Tapped nets
set nets [dict create]
dict set nets resolve_recirculate   [find_net u_pipeline/resolve_recirculate]
dict set nets pass_limit_n          [register_qn {u_pipeline/p2_record[58]$_DFFE_PP_}]
dict set nets key_valid             [find_net u_pipeline/p2_key_valid]
dict set nets key_valid_n           [register_qn {u_pipeline/p2_key_valid$_DFFE_PP_}]
dict set nets drop_in               [find_net {u_pipeline/p2_record\[61\]}]
dict set nets drop_in_n             [register_qn {u_pipeline/p2_record[61]$_DFFE_PP_}]
dict set nets table_52              [find_net {resolved_record\[52\]}]
dict set nets table_53              [find_net {resolved_record\[53\]}]
dict set nets resolved_valid_n      [register_qn {u_pipeline/resolved_valid$_SDFF_PN0_}]
dict set nets resolved_recirculate  [find_net resolved_recirculate]
dict set nets write                 [find_net descriptor_write]
dict set nets write_data_1          [find_net {descriptor_wdata\[1\]}]
dict set nets address_0_n           [register_qn {u_config/request_address[0]$_DFFE_PP_}]
dict set nets answer_valid_n        [register_qn {u_config/answer_valid$_SDFF_PN0_}]
dict set nets answer_other          [register_d {u_config/cfg_rdata[1]$_DFFE_PP_}]

# The resolution's outcome in the other polarity is the input of the
# inverter that drives resolve_recirculate
set driver [driver_of [dict get $nets resolve_recirculate]]
if {$driver eq "NULL" || ![string match INV* [[$driver getMaster] getName]]} {
    error "REVB ECO FAILED: resolve_recirculate is not driven by an inverter"
}
dict set nets resolve_recirculate_n [[$driver findITerm A] getNet]

# answer_status in true polarity is the output of the one inverter on its QN
set inverters {}
foreach iterm [[register_qn {u_config/answer_status$_DFFE_PP_}] getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend inverters [$iterm getInst]
    }
}
if {[llength $inverters] != 1} {
    error "REVB ECO FAILED: answer_status has [llength $inverters] inverters on its QN, where one was expected"
}
dict set nets answer_status [[[lindex $inverters 0] findITerm Y] getNet]

# A valid request to the status register but for address bit 0. The gate
# that gives answer_status its next state ANDs it with request_address[0]
# QN, in the same group of inputs (A1 to A3 of an AO32), and it is the only
# input of that group that no register drives.
set status_gate [driver_of [register_d {u_config/answer_status$_DFFE_PP_}]]
set group ""
foreach iterm [$status_gate getITerms] {
    if {[$iterm getNet] eq [dict get $nets address_0_n]} {
        set group [string index [[$iterm getMTerm] getName] 0]
    }
}
set candidates {}
foreach iterm [$status_gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$group eq "" || ![$iterm isInputSignal] || [string index $pin 0] ne $group || $net eq "NULL"
        || $net eq [dict get $nets address_0_n]} {
        continue
    }
    set net_driver [driver_of $net]
    if {$net_driver ne "NULL" && ![ntr_is_flop [$net_driver getMaster]]} {
        lappend candidates $net
    }
}
if {[llength $candidates] != 1} {
    error "REVB ECO FAILED: [llength $candidates] status decodes beside request_address\[0\] at [$status_gate getName]"
}
dict set nets status_request [lindex $candidates 0]

# The partition reset, from the rst_n port's buffer tree, where it reaches
# the gate that gives sticky_error its next state
set reset_tree [dict create]
set pending [list [[[[ord::get_db_block] findBTerm rst_n] getNet] getName]]
while {[llength $pending]} {
    set pending [lassign $pending name]
    dict set reset_tree $name 1
    foreach iterm [[find_net $name] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend pending [[[$inst findITerm Y] getNet] getName]
        }
    }
}
set reset_nets {}
foreach iterm [[driver_of [register_d {u_config/sticky_error$_SDFF_PN0_}]] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $reset_tree [[$iterm getNet] getName]]} {
        lappend reset_nets [$iterm getNet]
    }
}
if {[llength $reset_nets] != 1} {
    error "REVB ECO FAILED: [llength $reset_nets] reset nets at sticky_error's next state, where one was expected"
}
dict set nets reset_n [lindex $reset_nets 0]

# Loads that move to the new gates, found before any pin moves: the
# register whose logic holds the load, the net it leaves, the net it joins.
# Mask bit 47 also reads resolve_recirculate and stays there, so a dropped
# packet keeps the mask it would have recirculated with.
set moved_loads {
    {u_pipeline/resolved_recirculate$_DFFE_PP_} resolve_recirculate   recirculate_far
    {u_pipeline/resolved_record[62]$_DFF_P_}    resolve_recirculate   recirculate
    {u_pipeline/sb_increment$_DFFE_PP_}         resolve_recirculate   recirculate_far
    {u_pipeline/sb_valid$_SDFF_PN0_}            resolve_recirculate_n recirculate_n
    {u_pipeline/sb_valid$_SDFF_PN0_}            key_valid             key_below_limit
}
set load_pins {}
foreach {register old new} $moved_loads {
    lappend load_pins [cone_load $register [dict get $nets $old]] $new
}

# The drop bit and status bit 1 move at the registers themselves
foreach {register old new} {
    {u_pipeline/resolved_record[61]$_DFF_P_} drop_in      record_drop
    {u_config/cfg_rdata[1]$_DFFE_PP_}        answer_other answer_bit1
} {
    set iterm [[find_register $register] findITerm D]
    if {[unbuffered [$iterm getNet]] ne [dict get $nets $old]} {
        error "REVB ECO FAILED: $register D is not on [[dict get $nets $old] getName]"
    }
    lappend load_pins $iterm $new
}

# Gate inputs, in pin order (A B, A1 A2 B, D)
set gate_inputs {
    pass_limit_local {pass_limit_n}
    recirculate      {resolve_recirculate_n pass_limit_local}
    recirculate_far  {resolve_recirculate_n pass_limit_local}
    recirculate_n    {recirculate}
    key_below_limit  {key_valid_n pass_limit_local}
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

# Spares by the cells each gate connects to
# A gate takes the free spare with the least sum of distances (x plus y) to
# the cells on its nets: the drivers of the nets it reads, the loads it takes
# over and the spares of the gates next to it, once those are chosen. The
# gate with the most such cells goes next, so one that meets mostly other new
# gates waits for them.
set gate_loads [dict create]
foreach {iterm new} $load_pins {
    dict lappend gate_loads $new [$iterm getInst]
}

proc gate_points {gate} {
    set points {}
    foreach input [dict get $::gate_inputs $gate] {
        set source [expr {$input eq "sticky_drop_n" ? "sticky_drop" : $input}]
        if {[dict exists $::gate_inputs $source]} {
            if {[dict exists $::spare_of $source]} {
                lappend points [centre [dict get $::spare_of $source]]
            }
        } elseif {[set driver [driver_of [dict get $::nets $input]]] ne "NULL"} {
            lappend points [centre $driver]
        }
    }
    if {[dict exists $::gate_loads $gate]} {
        foreach inst [dict get $::gate_loads $gate] {
            lappend points [centre $inst]
        }
    }
    dict for {other inputs} $::gate_inputs {
        if {($gate in $inputs || ($gate eq "sticky_drop" && "sticky_drop_n" in $inputs))
            && [dict exists $::spare_of $other]} {
            lappend points [centre [dict get $::spare_of $other]]
        }
    }
    return $points
}

set spare_of [dict create]
set chosen [dict create]
set pending [dict keys $gate_inputs]
while {[llength $pending]} {
    set gate ""
    set points {}
    foreach candidate $pending {
        set candidate_points [gate_points $candidate]
        if {[llength $candidate_points] > [llength $points]} {
            set gate $candidate
            set points $candidate_points
        }
    }
    if {$gate eq ""} {
        error "REVB ECO FAILED: gates with no cell or placed gate on their nets: $pending"
    }
    set best ""
    set best_sum 1e12
    foreach kind [dict get $substitutes [dict get $functions $gate]] {
        if {![dict exists $spares $kind]} {
            continue
        }
        foreach spare [dict get $spares $kind] {
            set inst [lindex $spare 0]
            if {[dict exists $chosen [$inst getName]]} {
                continue
            }
            set sum 0.0
            foreach point $points {
                set sum [expr {$sum + [distance_um $block [lrange $spare 1 2] $point]}]
            }
            if {$sum < $best_sum} {
                set best $inst
                set best_sum $sum
            }
        }
    }
    if {$best eq ""} {
        error "REVB ECO FAILED: no free spare left for $gate"
    }
    dict set spare_of $gate $best
    dict set chosen [$best getName] 1
    set pending [lsearch -all -inline -exact -not $pending $gate]
    puts [format "REVB ECO: %-16s on %-22s %5.1f um from %d cells on average" $gate [$best getName] \
        [expr {$best_sum / [llength $points]}] [llength $points]]
}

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

puts "REVB ECO: tapped nets"
foreach name [lsort [dict keys $nets]] {
    puts [format "  %-22s %s" $name [[dict get $nets $name] getName]]
}
puts "REVB ECO: moved loads"
foreach {iterm new} $load_pins {
    puts [format "  %-48s %-4s to revb_%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $new]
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

# Moved loads
foreach {iterm new} $load_pins {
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
set changed [placement_changes $placement_before $placement_after "REVB ECO"]
if {$changed} {
    error "REVB ECO FAILED: $changed cells added, removed, moved or resized"
}
puts "REVB ECO: [dict size $placement_after] cells, each with A's master, location, orientation and status"

# Touched nets lose their wires
# Every other net keeps A's wiring. The touched ones are routed in a scratch
# session (partition_route.tcl) and their new wires are put back here by
# partition_splice.tcl.
write_held_edit $work_dir $touched
puts "REVB ECO PASS: [dict size $spare_of] spares wired, [dict size $touched] nets touched, placement unchanged"
