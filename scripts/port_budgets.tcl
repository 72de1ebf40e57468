# The partition's port budgets measured on the routed top (sta, one corner, functional mode)
#
# The partition's SDC gives each port a delay outside it, counted from the
# mean clock arrival at its registers: the register that at_mean_arrival of
# the sign-off command's sdc.tcl picks as reference. This script measures the
# delay that the top leaves each partition pin, on the top with the
# partition's timing views, and sets it against that budget:
#
#   input,  max: latest arrival at the pin, less the reference's late clock
#   input,  min: earliest arrival at the pin, less the reference's early clock
#   output, max: reference's late clock, plus the period, less the setup
#                uncertainty, less the latest required time at the pin
#   output, min: reference's early clock, plus the hold uncertainty, less the
#                hold's required time at the pin
#
# A max figure must stay within its budget and a min figure must reach it.
# The reference's clock at the top is the arrival at the partition's clock
# pin plus the latency from the partition's clock port to the reference
# register, which a first step (BUDGET_STEP=partition, run by this script as
# a child) measures on the partition alone, with its budgets and uncertainty
# as the partition's SDC sets them (written back by write_sdc and parsed).
# The top's configuration pins have two cycles for setup in the top's SDC,
# so one period is taken from their max figure.
#
# Sign-off's layouts and extraction are the defaults; the partition's views
# come from the flow's ECO variant, the ones that the top's sign-off reads.
# Prints one line a port group and each instance's worst pin, and ends with
# PORT BUDGETS PASS or FAILED.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file dirname [info script]]/check_util.tcl

set corner [setting BUDGET_CORNER slow]
set step [setting BUDGET_STEP top]
set ::check_title "PORT BUDGETS"
set ::check_context "$corner"
set ::check_join {; }
if {![dict exists {slow SS fast FF} $corner] || $step ni {partition top}} {
    fail "BUDGET_CORNER must be slow or fast and BUDGET_STEP partition or top, not $corner and $step"
    finish
}
set kit_corner [dict get {slow SS fast FF} $corner]
set signoff_out $root/build/signoff
set copy_dir $root/build/budgets

proc require_inputs {inputs} {
    dict for {name path} $inputs {
        puts "INPUT $name: $path"
        if {![file readable $path]} {
            fail "missing $name $path"
        }
    }
    if {[llength $::failures]} {
        finish
    }
}

# The clock's figures are those of its rising edge, on which every register
# of both levels is clocked: the falling edge's arrival is half a period
# later.

# Worst of a pin's rise and fall figures for one property ('max' or 'min' of
# them), or "" where the timer gives none (a constant or an untimed pin)
proc pin_figure {pin property pick} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$values]
}

# Required time at a pin: arrival plus slack for each edge, the tightest of
# the two (latest-required for setup is the smallest, for hold the largest)
proc pin_required {pin side} {
    set values {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slack [get_property $pin slack_${side}_$edge]
        if {[string is double -strict $arrival] && [string is double -strict $slack] &&
            abs($arrival) < 1e20 && abs($slack) < 1e20} {
            lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] {*}$values]
}

if {$step eq "partition"} {
    # First step: the partition alone, timed with its own SDC, and sign-off's
    # effective SDC of the partition for the reference register, budgets and
    # uncertainty that sign-off applied (written in ns)
    set inputs [list \
        netlist [setting BUDGET_PARTITION_NETLIST $signoff_out/ntr_partition/layout/final.v] \
        spef [setting BUDGET_PARTITION_SPEF $signoff_out/ntr_partition/parasitics/$kit_corner.spef] \
        sdc [setting BUDGET_PARTITION_SDC $root/constraints/ntr_partition.func.sdc] \
        effective [setting BUDGET_PARTITION_EFFECTIVE \
            $signoff_out/ntr_partition/timing/func/$kit_corner/effective.sdc]]
    require_inputs $inputs
    if {[catch {
        set references {}
        set handle [open [dict get $inputs effective]]
        set lines [split [read $handle] \n]
        close $handle
        foreach line $lines {
            if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) clk$} $line -> kind value]} {
                puts [format "UNCERTAINTY %s %.3f" $kind [expr {$value * 1000}]]
            } elseif {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> direction value side reference name]} {
                puts [format "BUDGET %s %s %s %.3f" $direction $name $side [expr {$value * 1000}]]
                if {$reference ni $references} {
                    lappend references $reference
                }
            } elseif {[regexp {^set_(input|output)_delay} $line] || [regexp {^set_clock_uncertainty} $line]} {
                error "effective SDC line not read: $line"
            }
        }
        if {[llength $references] != 1} {
            error "the effective SDC names [llength $references] reference registers, where one was expected"
        }

        ntr_read_kit_liberty $kit_corner
        read_verilog [dict get $inputs netlist]
        link_design ntr_partition
        set ::env(SIGNOFF_MODE) func
        set ::clock_tree_built 1
        read_sdc [dict get $inputs sdc]
        set_propagated_clock [all_clocks]
        ntr_read_spef_verilog [dict get $inputs spef] $copy_dir
        set reference [get_pins [string map {[ \\[ ] \\]} [lindex $references 0]]]
        set port [sta::find_pin clk]
        if {$port eq "NULL"} {
            error "the partition has no clk port"
        }
        foreach side {max min} {
            set at_reference [get_property $reference arrival_${side}_rise]
            set at_port [get_property $port arrival_${side}_rise]
            if {![string is double -strict $at_reference] || ![string is double -strict $at_port]} {
                error "no $side clock arrival at [get_full_name $reference] or at the clock port"
            }
            puts [format "LATENCY %s %s %.3f" [get_full_name $reference] $side [expr {$at_reference - $at_port}]]
        }
        puts [format "PERIOD %.3f" [get_property [get_clocks clk] period]]
    } message]} {
        fail "tool error: $message"
    }
    finish
}

# Second step: the top
set inputs [list \
    top_netlist [setting BUDGET_TOP_NETLIST $signoff_out/ntr_top/layout/final.v] \
    top_spef [setting BUDGET_TOP_SPEF $signoff_out/ntr_top/parasitics/$kit_corner.spef] \
    partition_view [setting BUDGET_PARTITION_VIEW \
        $root/build/flow/ntr_partition/results/asap7/ntr_partition/eco/ntr_partition_$corner.lib] \
    sdc [setting BUDGET_TOP_SDC $root/constraints/ntr_top.func.sdc]]
require_inputs $inputs
dict with inputs {}

# The partition's latency, budgets and uncertainty
set status [catch {exec env BUDGET_STEP=partition BUDGET_CORNER=$corner \
    sta -no_splash -threads 1 -exit [info script] 2>@1} output]
set latency [dict create]
set budget [dict create]
set uncertainty [dict create]
foreach line [split $output \n] {
    if {[regexp {^LATENCY (\S+) (max|min) ([-0-9.]+)$} $line -> reference side value]} {
        dict set latency $side $value
    } elseif {[regexp {^BUDGET (input|output) (\S+) (max|min) ([-0-9.]+)$} $line -> direction name side value]} {
        dict set budget $name $side $value
        dict set budget $name direction $direction
    } elseif {[regexp {^UNCERTAINTY (setup|hold) ([0-9.]+)$} $line -> kind value]} {
        dict set uncertainty $kind $value
    } elseif {[regexp {^(FAIL|PORT BUDGETS FAILED)} $line]} {
        puts "partition step: $line"
    }
}
if {$status || [dict size $latency] != 2 || [dict size $uncertainty] != 2 || ![dict size $budget]} {
    fail "the partition step gave no latency, uncertainty or budgets (exit status $status)"
    finish
}
puts [format "Partition reference register %s: %.1f ps late and %.1f ps early after the clock port at %s" \
    $reference [dict get $latency max] [dict get $latency min] $corner]

if {[catch {
    ntr_read_kit_liberty $kit_corner
    read_liberty $partition_view
    read_verilog $top_netlist
    link_design ntr_top
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    ntr_read_spef_verilog $top_spef $copy_dir
    set period [get_property [get_clocks clk] period]
    if {[info exists ::configuration_pins]} {
        set two_cycle [lmap pin $::configuration_pins {get_full_name $pin}]
    } else {
        error "the top's SDC names no configuration_pins"
    }

    set worst [dict create]
    set untimed [dict create]
    set skipped [dict create]
    set pins 0
    foreach index {0 1 2 3} {
        set instance u_partition$index
        if {![llength [get_cells -quiet $instance]]} {
            error "the top has no $instance"
        }
        set clock_pin [get_pins $instance/clk]
        set late [get_property $clock_pin arrival_max_rise]
        set early [get_property $clock_pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "no clock arrival at $instance/clk"
        }
        set reference_late [expr {$late + [dict get $latency max]}]
        set reference_early [expr {$early + [dict get $latency min]}]
        foreach pin [get_pins $instance/*] {
            set name [regsub {^.*/} [get_full_name $pin] ""]
            if {$name eq "clk"} {
                continue
            }
            # The view declares the supply pins as inputs without arcs
            if {$name in {VDD VSS}} {
                dict incr skipped $name
                continue
            }
            if {![dict exists $budget $name]} {
                error "[get_full_name $pin] has no budget in the partition's SDC"
            }
            set direction [dict get $budget $name direction]
            set group [regsub {\[\d+\]$} $name ""]
            incr pins
            if {$direction eq "input"} {
                set arrival_late [pin_figure $pin arrival_max max]
                set arrival_early [pin_figure $pin arrival_min min]
                set used [dict create]
                if {$arrival_late ne ""} {
                    dict set used max [expr {$arrival_late - $reference_late}]
                    if {[get_full_name $pin] in $two_cycle} {
                        dict set used max [expr {[dict get $used max] - $period}]
                    }
                }
                if {$arrival_early ne ""} {
                    dict set used min [expr {$arrival_early - $reference_early}]
                }
            } else {
                set required_late [pin_required $pin max]
                set required_early [pin_required $pin min]
                set used [dict create]
                if {$required_late ne ""} {
                    dict set used max [expr {$reference_late + $period - [dict get $uncertainty setup] - $required_late}]
                }
                if {$required_early ne ""} {
                    dict set used min [expr {$reference_early + [dict get $uncertainty hold] - $required_early}]
                }
            }
            foreach side {max min} {
                if {![dict exists $used $side]} {
                    dict lappend untimed "$group $side" [get_full_name $pin]
                    continue
                }
                set value [dict get $used $side]
                set key [list $group $side]
                set margin [expr {$side eq "max" ? [dict get $budget $name max] - $value : $value - [dict get $budget $name min]}]
                if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $margin $value [dict get $budget $name $side] $direction [get_full_name $pin]]
                }
            }
        }
    }

    puts [format "%-14s %-6s %-4s %9s %9s %9s  %s" group kind side used budget margin "worst pin"]
    foreach key [lsort [dict keys $worst]] {
        lassign $key group side
        lassign [dict get $worst $key] margin value limit direction pin
        puts [format "%-14s %-6s %-4s %9.1f %9.1f %9.1f  %s" $group $direction $side $value $limit $margin $pin]
        if {$margin < 0} {
            fail [format "%s %s %s %.1f ps against %.1f at %s" $group $direction $side $value $limit $pin]
        }
    }
    dict for {key count} $skipped {
        puts "supply pin $key, no timing: $count instances"
    }
    dict for {key names} $untimed {
        puts "untimed ($key): [llength $names] pins, first [lrange $names 0 2]"
    }
    lappend ::figures "$pins pins of four partitions"
    lappend ::figures "[dict size $worst] port groups and sides"
} message]} {
    fail "tool error: $message"
}
finish
