# Revision B of the top: recirculation first on the issue grant, wired from A's spare cells

set source_dir $::env(REVB_TOP_FROM)
set work_dir $::env(OBJECTS_DIR)
file mkdir $work_dir

proc change_failed {message} {
    puts "REVB TOP FAILED: $message"
    exit 1
}

# Spare for each gate
# top_spare_reach.tcl reads the database, finds the tapped nets and the loads
# that move, and stops if any gate has no free spare.
set ::env(SPARE_DB) $source_dir/6_final.odb
source [file dirname [info script]]/top_spare_reach.tcl

# Placement before the change
source [file dirname [info script]]/held_edit.tcl
set placement_before [placement_snapshot $block]

# Outputs of the new gates
# A spare flop keeps its QN net, which already carries the chain on.
foreach {gate function inputs takes} $sketch {
    if {$function eq "flop"} {
        dict set nets $gate [[[dict get $spare_of $gate] findITerm QN] getNet]
        continue
    }
    set name revb_$gate
    if {[$block findNet $name] ne "NULL"} {
        change_failed "net $name already exists, so this database has had the change"
    }
    dict set nets $gate [odb::dbNet_create $block $name]
}

# Spare pins for each input, by function and the spare kind standing in for
# it. Pins not named here stay on the cluster's tie net, which is low.
set spare_pins {
    nor2,nor2   {A B}
    nor2,aoi22  {{A1 A2} {B1 B2}}
    nand2,nand2 {A B}
    nand2,oai21 {A1 B}
    nand2,aoi22 {A1 A2}
    inv,inv     {A}
    inv,nand2   {{A B}}
    inv,nor2    {{A B}}
    aoi21,aoi22 {A1 A2 {B1 B2}}
    and2,ao21   {A1 A2}
    ao21,ao21   {A1 A2 B}
    xor2,xor2   {A B}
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

puts "REVB TOP: tapped nets"
foreach name {parser_request request1 request2 request3 request4 room grant_next0 reset_n} {
    puts [format "  %-15s %s" $name [[dict get $nets $name] getName]]
}
puts "REVB TOP: loads that move"
dict for {name loads} $load_groups {
    foreach iterm $loads {
        puts [format "  %-15s %s/%s" $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}

# Spare gates
foreach {gate function inputs takes} $sketch {
    set spare [dict get $spare_of $gate]
    regexp {^spare_c\d+_([a-z0-9]+)_} [$spare getName] -> kind
    set pins [dict get $spare_pins $function,$kind]
    if {[llength $pins] != [llength $inputs]} {
        change_failed "$gate has [llength $inputs] inputs and its $kind spare [llength $pins]"
    }
    # Spare gates are kept dont-touch so that repair leaves them alone. The
    # flag is lifted for the rewiring and set again, since the gate now
    # carries the change.
    set held [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    foreach input $inputs group $pins {
        foreach pin $group {
            move_pin [$spare findITerm $pin] [dict get $nets $input]
        }
    }
    if {$function ne "flop"} {
        set output [$spare findITerm Y]
        if {[$output getNet] ne "NULL"} {
            change_failed "output of [$spare getName] is already on [[$output getNet] getName]"
        }
        move_pin $output [dict get $nets $gate]
    }
    $spare setDoNotTouch $held
    puts [format "REVB TOP: %-15s %-5s on %s" $gate $function [$spare getName]]
}

# Moved loads
foreach {gate function inputs takes} $sketch {
    if {$takes ne ""} {
        foreach iterm [dict get $load_groups $takes] {
            move_pin $iterm [dict get $nets $gate]
        }
    }
}

# Connection checks
foreach {gate function inputs takes} $sketch {
    set spare [dict get $spare_of $gate]
    regexp {^spare_c\d+_([a-z0-9]+)_} [$spare getName] -> kind
    set used [concat {*}[dict get $spare_pins $function,$kind]]
    foreach iterm [$spare getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
            continue
        }
        set tied [string match spare_c*_low [[$iterm getNet] getName]]
        if {$tied == ($pin in $used)} {
            change_failed "[$spare getName]/$pin is on [[$iterm getNet] getName]"
        }
    }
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
        change_failed "[$net getName] has $drivers drivers and $loads loads"
    }
}
foreach name [dict keys $load_groups] {
    foreach iterm [[dict get $nets $name] getITerms] {
        if {![$iterm isOutputSignal] && [inside [$iterm getInst] $round_robin_prefix]} {
            change_failed "[[dict get $nets $name] getName] still reaches [[$iterm getInst] getName]"
        }
    }
}

# Placement must be exactly A's
set placement_after [placement_snapshot $block]
set changed [placement_changes $placement_before $placement_after "REVB TOP"]
if {$changed} {
    change_failed "$changed cells added, removed, moved or resized"
}
puts "REVB TOP: [dict size $placement_after] cells, each with A's master, location, orientation and status"

# A preview of the change's timing on A (top_slack_preview.tcl) writes nothing
if {[info exists ::env(REVB_TOP_PREVIEW)] && $::env(REVB_TOP_PREVIEW)} {
    return
}

# Touched nets lose their wires
# Every other net keeps A's wiring, and the touched ones are routed again
# with the rest held.
write_held_edit $work_dir $touched
puts "REVB TOP PASS: [dict size $spare_of] spares wired, [dict size $touched] nets touched, placement unchanged"
