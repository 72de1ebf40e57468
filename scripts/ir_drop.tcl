# Static IR drop of a routed level (OpenROAD's PSM), with the power of its
# cells at the typical corner and the requirements' power for its SRAMs
#
# It stands in where sign-off's ir check cannot run: on the partition, the
# locked limits give macro power for fakeregfile_64x64, which the partition
# does not contain, and sign-off stops before the analysis. Activity is
# OpenSTA's default propagation from a toggle rate of 0.1 at the inputs, not
# the workload's, so the power is an estimate.
#
# Settings (environment): IR_LEVEL, IR_DB, IR_SPEF (or "none"), IR_SDC,
# IR_LIMIT_PCT (the level's share of the drop), IR_MACRO_MW (name and mW
# pairs), IR_VOLTS (0.7). Prints IR DROP PASS or IR DROP FAILED.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file dirname [info script]]/check_util.tcl

set level [setting IR_LEVEL ntr_partition]
set ::check_title "IR DROP"
set ::check_context $level
set ::check_join {; }
set limit [setting IR_LIMIT_PCT 1.0]
set volts [setting IR_VOLTS 0.7]
set macro_mw [setting IR_MACRO_MW {fakeregfile_64x64 1.2 fakeram7_64x256 2.5 fakeregfile_128x64 1.8}]
set database [setting IR_DB $root/build/flow/ntr_partition/results/asap7/ntr_partition/eco/6_final.odb]
set spef [setting IR_SPEF $root/build/flow/ntr_partition/results/asap7/ntr_partition/eco/6_final.spef]
set sdc [setting IR_SDC $root/constraints/$level.func.sdc]
foreach path [list $database $sdc] {
    puts "INPUT $path"
    if {![file readable $path]} {
        fail "missing $path"
    }
}
if {$spef ne "none" && ![file readable $spef]} {
    fail "missing $spef"
}
if {[llength $failures]} {
    finish
}

if {[catch {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2*.lib*] {
        read_liberty $library
    }
    foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_db $database
    set block [ord::get_db_block]
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$spef ne "none"} {
        read_spef $spef
        # A SPEF of another layout would leave nets bare and the power low
        set bare [ntr_bare_loaded_nets]
        if {$bare} {
            fail "$bare loaded nets without parasitics in $spef"
        }
    } else {
        set ::env(PLATFORM_DIR) $platform
        source $root/flow/set_rc.tcl
        estimate_parasitics -placement
    }
    set_power_activity -input -activity 0.1
    sta::redirect_string_begin
    report_power
    set power_report [sta::redirect_string_end]
    # The cells' power, without the SRAM views' own figures
    set cells 0.0
    set groups 0
    foreach group {Sequential Combinational Clock} {
        if {[regexp -line "^${group}\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_report -> total]} {
            set cells [expr {$cells + $total}]
            incr groups
        }
    }
    if {$groups != 3} {
        fail "report_power lacks a group: $power_report"
    }
    lappend figures [format "cells %.2f mW" [expr {$cells * 1e3}]]

    # The SRAMs' power is the requirements', since their views carry none
    set macro_total 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_mw $master]} {
            set watts [expr {[dict get $macro_mw $master] * 1e-3}]
            psm::set_inst_power $inst [sta::cmd_scene] $watts
            set macro_total [expr {$macro_total + $watts}]
        } elseif {[[$inst getMaster] isBlock]} {
            fail "macro [$inst getName] ($master) has no power in IR_MACRO_MW"
        }
    }
    lappend figures [format "SRAMs %.1f mW" [expr {$macro_total * 1e3}]]

    # Each supply net is fed over its pins, as a level's parent grid feeds it
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "no supply net $net_name"
            continue
        }
        set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0.0}]
    }
    file mkdir $root/build/ir
    foreach net_name {VDD VSS} {
        set log $root/build/ir/$level.$net_name.log
        if {[catch {tee -file $log [list analyze_power_grid -net $net_name \
                -voltage_file $root/build/ir/$level.$net_name.voltage.csv]} message]} {
            fail "$net_name: analysis stopped: $message"
            continue
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        if {$net_name eq "VDD" && [regexp -line {Total power\s+:\s+(\S+)\s+W} $text -> analysed]} {
            lappend figures [format "analysed %.2f mW" [expr {$analysed * 1e3}]]
        }
        if {[regexp {PSM-00(69|38|39)} $text]} {
            fail "$net_name: the analysis found unconnected shapes or instances"
        }
        if {![regexp -line {Worstcase IR drop:\s+(\S+)\s+V} $text -> drop]} {
            fail "$net_name: no worst-case drop in the analysis's report"
            continue
        }
        set percent [expr {100.0 * $drop / $volts}]
        lappend figures [format "%s %.2f%% (%.1f mV)" $net_name $percent [expr {$drop * 1e3}]]
        if {$percent > $limit} {
            fail [format "%s drop %.2f%% over the level's %.2f%%" $net_name $percent $limit]
        }
    }
} message]} {
    fail "tool error: $message"
}
finish
