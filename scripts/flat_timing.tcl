# Flat timing of the top with its four partitions as netlists (sta, one corner and mode)

set root [file normalize [file join [file dirname [info script]] ..]]

source [file dirname [info script]]/check_util.tcl

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set ::check_title "FLAT TIMING"
set ::check_context "$corner $mode"

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Inputs
# Sign-off's own outputs are the defaults, so the corner goes by the kit's name.
if {![dict exists {slow SS fast FF} $corner] || $mode ni {func shift}} {
    fail "FLAT_CORNER must be slow or fast and FLAT_MODE func or shift, not $corner and $mode"
    finish
}
set kit_corner [dict get {slow SS fast FF} $corner]
set signoff_out $root/build/signoff
set inputs [list \
    top_netlist [setting FLAT_TOP_NETLIST $signoff_out/ntr_top/layout/final.v] \
    partition_netlist [setting FLAT_PARTITION_NETLIST $signoff_out/ntr_partition/layout/final.v] \
    top_spef [setting FLAT_TOP_SPEF $signoff_out/ntr_top/parasitics/$kit_corner.spef] \
    partition_spef [setting FLAT_PARTITION_SPEF $signoff_out/ntr_partition/parasitics/$kit_corner.spef] \
    sdc [setting FLAT_SDC $root/constraints/ntr_top.$mode.sdc]]
dict for {name path} $inputs {
    puts "INPUT $name: $path"
    if {![file readable $path]} {
        fail "missing $name $path"
    }
}
if {[llength $failures]} {
    finish
}
dict with inputs {}

if {[catch {
    # Libraries, the sequential views without the clock gate's condition
    # (check_util.tcl), or shift mode would leave every gated register untimed
    ntr_read_kit_liberty $kit_corner

    # Netlists
    read_verilog $top_netlist
    read_verilog $partition_netlist
    link_design ntr_top
    foreach index {0 1 2 3} {
        set instance [get_cells -quiet u_partition$index]
        if {![llength $instance]} {
            fail "the top has no u_partition$index"
        } elseif {[$instance is_leaf] || [get_property $instance ref_name] ne "ntr_partition"} {
            fail "u_partition$index is not linked to the partition's netlist"
        }
    }
    set unlinked {}
    foreach instance [get_cells -hierarchical *] {
        if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
            lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
        }
    }
    if {[llength $unlinked]} {
        fail "[llength $unlinked] cells without a Liberty view, first [lrange $unlinked 0 2]"
    }
    if {[llength $failures]} {
        finish
    }

    # Parasitics
    # The SDC sets loads after it has measured the mean clock arrival, and
    # OpenSTA times a load set after read_spef wrongly, so the SPEF is read
    # again once the constraints are in.
    proc ntr_read_spef {spef args} {
        ntr_read_spef_verilog $spef $::root/build/flat {*}$args
    }

    proc read_parasitics {} {
        global top_spef partition_spef
        sta::redirect_string_begin
        set status [catch {
            ntr_read_spef $top_spef
            foreach index {0 1 2 3} {
                ntr_read_spef $partition_spef -path u_partition$index
            }
        } message]
        set log [sta::redirect_string_end]
        if {$status} {
            error $message
        }
        set unmatched [regexp -all -inline -line {^Warning.*not found.*$} $log]
        foreach line [lrange $unmatched 0 4] {
            puts $line
        }
        return [llength $unmatched]
    }
    set unmatched [read_parasitics]
    if {$unmatched} {
        fail "$unmatched SPEF names match nothing in the netlists"
        finish
    }

    # Constraints
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # The SRAM views are typical only. The partition's own SDC derates them by
    # 10% each way, and the top's names only the scoreboard macro.
    set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256}]
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only

    read_parasitics

    # Annotation
    # Spare cells' outputs and unused input ports drive no load, so they carry
    # no parasitics and are left out.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend unannotated $name
            continue
        }
        set others [$pin connected_pin_iterator]
        while {[$others has_next]} {
            if {[[$others next] is_load]} {
                lappend unannotated $name
                break
            }
        }
        $others finish
    }
    if {[llength $unannotated]} {
        fail "[llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 2]"
    }

    # Whole design, then paths through a partition's pins
    # OpenSTA frees the path ends of one search at the next, so each search is
    # turned into rows of slack, start, its clock, end and its clock at once.
    proc path_rows {ends} {
        set rows {}
        foreach end $ends {
            set row [list [get_property $end slack]]
            foreach side {startpoint endpoint} {
                set clock [get_property $end ${side}_clock]
                lappend row [get_full_name [get_property $end $side]] [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
            }
            lappend rows $row
        }
        return $rows
    }

    proc report_rows {check rows} {
        set shown {}
        foreach row [lsort -real -index 0 $rows] {
            if {[llength $shown] == 5} {
                break
            }
            lassign $row slack start start_clock end end_clock
            if {$end in $shown} {
                continue
            }
            lappend shown $end
            puts [format "  %-5s %9.1f  %s (%s) -> %s (%s)" $check $slack $start $start_clock $end $end_clock]
        }
    }

    set boundary [get_pins {u_partition0/* u_partition1/* u_partition2/* u_partition3/*}]
    foreach {check side} {setup max hold min} {
        set worst [ps [sta::worst_slack_cmd $side]]
        set total [ps [sta::total_negative_slack_cmd $side]]
        set violations [sta::endpoint_violation_count $side]
        puts "$check: WNS $worst ps, TNS $total ps, $violations violating endpoints"

        # On the placed top, path enumeration missed the worst endpoint (a setup
        # time of 1 ns at a clock slew of 13 ns), so that endpoint is added by name.
        set rows [path_rows [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]]
        set vertex [sta::worst_slack_vertex $side]
        if {$vertex ne "NULL"} {
            lappend rows {*}[path_rows [find_timing_paths -to [$vertex pin] -path_delay $side]]
        }
        report_rows $check $rows

        set rows [path_rows [find_timing_paths -through $boundary -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1]]
        if {![llength $rows]} {
            error "no $check path passes through a partition's pins"
        }
        set slacks [lmap row $rows {lindex $row 0}]
        set crossing_worst [format %.1f [tcl::mathfunc::min {*}$slacks]]
        set crossing_total 0.0
        set crossing_violations 0
        foreach slack $slacks {
            if {$slack < 0} {
                set crossing_total [expr {$crossing_total + $slack}]
                incr crossing_violations
            }
        }
        puts [format "$check across partition pins: WNS %s ps, TNS %.1f ps, %d violating of %d endpoints" \
            $crossing_worst $crossing_total $crossing_violations [llength $rows]]
        report_rows $check $rows

        lappend figures "$check WNS $worst ps (across partitions $crossing_worst)"
        if {$worst < 0} {
            fail "$check WNS $worst ps, TNS $total ps, $violations violating endpoints ($crossing_violations across partitions)"
        }
    }
} message]} {
    fail "tool error: $message"
    finish
}

finish
