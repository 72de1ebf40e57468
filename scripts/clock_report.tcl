# Clock tree of one level at one corner (openroad)

source [file dirname [info script]]/../flow/ntr_util.tcl
set root [file normalize [file join [file dirname [info script]] ..]]

source [file dirname [info script]]/check_util.tcl

set level [setting CLOCK_LEVEL ntr_partition]
set corner [setting CLOCK_CORNER slow]
set ::check_title "CLOCK REPORT"
set ::check_context "$level $corner"

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Inputs
# Sign-off's extracted layout is the default. CLOCK_SPEF=estimate takes
# parasitics estimated from placement instead.
if {![dict exists {slow SS fast FF} $corner] || $level ni {ntr_partition ntr_top}} {
    fail "CLOCK_LEVEL must be ntr_partition or ntr_top and CLOCK_CORNER slow or fast, not $level and $corner"
    finish
}
# Reads a SPEF with the hierarchy divider that its header names
proc ntr_read_spef {spef args} {
    sta::set_path_divider [ntr_spef_divider $spef]
    set status [catch {read_spef {*}$args $spef} message]
    sta::set_path_divider /
    if {$status} {
        error $message
    }
}

set kit_corner [dict get {slow SS fast FF} $corner]
set inputs [list \
    database [setting CLOCK_DB $root/build/signoff/$level/layout/final.odb] \
    sdc [setting CLOCK_SDC $root/constraints/$level.func.sdc]]
set spef [setting CLOCK_SPEF $root/build/signoff/$level/parasitics/$kit_corner.spef]
if {$spef ne "estimate"} {
    dict set inputs spef $spef
}
if {$level eq "ntr_top"} {
    dict set inputs partition_view [setting CLOCK_PARTITION_LIB \
        $root/build/flow/ntr_partition/results/asap7/ntr_partition/eco/ntr_partition_$corner.lib]
}
dict for {name path} $inputs {
    puts "INPUT $name: $path"
    if {![file readable $path]} {
        fail "missing $name $path"
    }
}
if {[llength $failures]} {
    finish
}

if {[catch {
    # Libraries and layout
    suppress_message STA 1212
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {L R SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$date.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
    }
    foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
        read_liberty $lib_dir/$macro.lib
    }
    if {[dict exists $inputs partition_view]} {
        read_liberty [dict get $inputs partition_view]
    }
    read_db [dict get $inputs database]
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        error "the database holds [$block getName], not $level"
    }

    # Parasitics
    # A SPEF of another layout leaves the tree's nets bare, and the insertion
    # delay would read short. Spare cells' unloaded outputs carry none.
    if {[dict exists $inputs spef]} {
        # The SPEF names its own hierarchy divider (sign-off's writes '|')
        ntr_read_spef [dict get $inputs spef]
        set bare [ntr_bare_loaded_nets]
        if {$bare} {
            fail "$bare loaded nets without parasitics in [dict get $inputs spef]"
            finish
        }
    } else {
        set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
        source $root/flow/set_rc.tcl
        estimate_parasitics -placement
    }

    # Constraints
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc [dict get $inputs sdc]
    foreach clock [all_clocks] {
        if {![$clock is_virtual] && ![$clock is_propagated]} {
            fail "clock [get_name $clock] is not propagated"
        }
    }

    # Tree
    # Before the tree is built the clock port drives the sinks directly, and
    # after it only the root buffer.
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [[$block findBTerm [get_full_name $source]] getNet]
            set buffers 0
            set sinks 0
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                    incr buffers
                } elseif {[ntr_is_flop $master] || [$master isBlock] || [string match ICG* [$master getName]]} {
                    incr sinks
                }
            }
            if {!$buffers || $sinks} {
                fail "no clock tree on [get_name $clock]: its port drives $sinks sinks and $buffers buffers"
            }
        }
    }
    if {[llength $failures]} {
        finish
    }

    # Registers
    # The requirements' targets set no figure for skew or insertion delay, so
    # nothing below is held to a limit.
    set register_pins {}
    set register_clocks {}
    set clock_means {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        set unclocked 0
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                continue
            }
            set arrival [ntr_rise_arrival $pin]
            if {$arrival eq ""} {
                incr unclocked
                continue
            }
            dict set register_pins [get_full_name $pin] $arrival
            dict set register_clocks [get_full_name $pin] $name
            lappend arrivals $arrival
        }
        if {$unclocked} {
            fail "$unclocked registers on $name get no clock edge"
        }
        if {![llength $arrivals]} {
            continue
        }
        lassign [spread $arrivals] low mean high
        dict set clock_means $name $mean
        puts [format "%s: %d registers, insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
            $name [llength $arrivals] $low $mean $high [expr {$high - $low}]]
        lappend figures [format "%s insertion %.1f ps mean, skew %.1f ps" $name $mean [expr {$high - $low}]]
    }

    # Registers that talk to a pin set, by their clock pins
    proc neighbours {inputs outputs} {
        global register_pins
        set found {}
        if {[llength $inputs]} {
            foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
                set name [get_full_name $start]
                if {[dict exists $register_pins $name]} {
                    dict set found $name [dict get $register_pins $name]
                }
            }
        }
        if {[llength $outputs]} {
            foreach end [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] {
                set name [get_full_name [$end instance]]/CLK
                if {[dict exists $register_pins $name]} {
                    dict set found $name [dict get $register_pins $name]
                }
            }
        }
        return $found
    }

    # Port registers
    set ports [neighbours [all_outputs] [all_inputs -no_clocks]]
    if {![dict size $ports]} {
        fail "no register reaches a port"
    }
    set by_clock {}
    dict for {pin arrival} $ports {
        dict lappend by_clock [dict get $register_clocks $pin] $arrival
    }
    dict for {name arrivals} $by_clock {
        lassign [spread $arrivals] low mean high
        puts [format "%s port registers: %d, insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
            $name [llength $arrivals] $low $mean $high [expr {$high - $low}]]
        lappend figures [format "%s port registers skew %.1f ps" $name [expr {$high - $low}]]
    }

    # SRAM macros against the registers they talk to
    foreach macro [ntr_insts_of $block fake*] {
        set name [$macro getName]
        set data_in {}
        set data_out {}
        set clock_pins {}
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set port [get_property $pin lib_pin_name]
            if {$port in {clk rclk wclk}} {
                lappend clock_pins $pin
            } elseif {[get_property $pin direction] eq "input"} {
                lappend data_in $pin
            } else {
                lappend data_out $pin
            }
        }
        set talk [neighbours $data_in $data_out]
        if {![dict size $talk]} {
            fail "$name talks to no register"
            continue
        }
        lassign [spread [dict values $talk]] low mean high
        foreach pin $clock_pins {
            set arrival [ntr_rise_arrival $pin]
            if {$arrival eq ""} {
                fail "[get_full_name $pin] gets no clock edge"
                continue
            }
            puts [format "SRAM %s: %.1f ps, %d registers at %.1f ps mean (%.1f to %.1f), offset %+.1f ps" \
                [get_full_name $pin] $arrival [dict size $talk] $mean $low $high [expr {$arrival - $mean}]]
        }
    }

    # Hardened partitions: the pin's arrival plus the insertion delay inside,
    # from the view's max_clock_tree_path, against the top's own registers
    if {$level eq "ntr_top"} {
        set inside [ntr_view_insertion [dict get $inputs partition_view]]
        set mean [dict get $clock_means clk]
        foreach instance [ntr_insts_of $block ntr_partition] {
            set pin [get_pins [$instance getName]/clk]
            set arrival [ntr_rise_arrival $pin]
            if {$arrival eq ""} {
                fail "[get_full_name $pin] gets no clock edge"
                continue
            }
            puts [format "partition %s: %.1f ps at the pin + %.1f ps inside = %.1f ps, top registers %.1f ps mean, offset %+.1f ps" \
                [$instance getName] $arrival $inside [expr {$arrival + $inside}] $mean [expr {$arrival + $inside - $mean}]]
        }
    }
} message]} {
    fail "tool error: $message"
}

finish
