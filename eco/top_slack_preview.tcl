# Revision B's grant path timed on one of A's top databases, before A is routed
#
# Revision B's top change lands on A's one-cycle grant with no new instance,
# so A must leave that path the setup slack which the change's extra logic
# levels and its wires to the spares take. This script reads one of A's
# databases after its clock tree (REVB_PREVIEW_DB and REVB_PREVIEW_SDC, in the
# flow's results folder), times the endpoints that the change reaches, wires
# the change onto its spares in memory (top_change.tcl, which writes nothing
# here) and times the same endpoints again, with the change's spare flops
# added. Every net is estimated from placement with the top's scaled wire
# estimate both times, so the two figures differ by the change alone; they
# are estimates, not the routed figures that sign-off gives.
#
# It prints the worst setup slack at SS before and after, the endpoints and
# paths behind them, and ends with REVB PREVIEW PASS when the change's
# endpoints keep at least REVB_PREVIEW_MARGIN ps (default 0), otherwise
# REVB PREVIEW FAILED. A database without the tree, or whose spares cannot
# take the change, stops in the spare search with SPARE REACH FAILED.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REVB_PREVIEW_DB) $::env(REVB_PREVIEW_SDC)
source $::env(NTR_FLOW)/ntr_util.tcl
set_propagated_clock [all_clocks]

set margin [expr {[env_var_exists_and_non_empty REVB_PREVIEW_MARGIN] ? $::env(REVB_PREVIEW_MARGIN) : 0.0}]
set ::env(REVB_TOP_FROM) $::env(RESULTS_DIR)
set ::env(REVB_TOP_PREVIEW) 1
set eco_dir [file dirname [info script]]

proc preview_failed {message} {
    puts "REVB PREVIEW FAILED: $message"
    exit 1
}

# The STA pin of a database pin
proc preview_pin {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        preview_failed "no timing pin for $name"
    }
    return $pin
}

# Worst setup slack over a list of endpoints, with its endpoint; an endpoint
# that the timer leaves unconstrained stops the run
proc preview_worst {endpoints} {
    set worst Inf
    set worst_pin ""
    foreach pin $endpoints {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e20} {
            preview_failed "[get_full_name $pin] has no setup check ('$slack')"
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    return [list $worst $worst_pin]
}

proc preview_report {label endpoints} {
    lassign [preview_worst $endpoints] worst pin
    puts [format "REVB PREVIEW: %s: worst setup slack %.1f ps at SS over %d endpoints, at %s" \
              $label $worst [llength $endpoints] [get_full_name $pin]]
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {fanout cap slew} -digits 1
    return $worst
}

# A: the spares and the loads that the change moves, found as the change
# itself finds them (top_spare_reach.tcl, on the database already loaded),
# and the endpoints behind those loads
estimate_parasitics -placement
puts "REVB PREVIEW: A's worst setup slack on the whole top"
report_worst_slack -max -digits 1
source $eco_dir/top_spare_reach.tcl
set load_pins {}
dict for {name loads} $load_groups {
    foreach iterm $loads {
        lappend load_pins [preview_pin $iterm]
    }
}
if {![llength $load_pins]} {
    preview_failed "the change moves no loads"
}
set endpoints [get_fanout -from $load_pins -endpoints_only -flat]
if {![llength $endpoints]} {
    preview_failed "no endpoint behind the loads that the change moves"
}
set slack_a [preview_report "A, endpoints behind the loads that B moves" $endpoints]

# B: the change wired in memory, then the same endpoints, the spare flops
# that take the counter and every endpoint after a new gate's output
source $eco_dir/top_change.tcl
foreach {gate function inputs takes} $sketch {
    set spare [dict get $spare_of $gate]
    if {$function eq "flop"} {
        lappend endpoints [preview_pin [$spare findITerm D]]
    } else {
        lappend endpoints {*}[get_fanout -from [preview_pin [$spare findITerm Y]] -endpoints_only -flat]
    }
}
set endpoints [lsort -unique $endpoints]
estimate_parasitics -placement
puts "REVB PREVIEW: B's worst setup slack on the whole top"
report_worst_slack -max -digits 1
set slack_b [preview_report "B, the same endpoints, the counter's flops and every endpoint after a new gate" $endpoints]

puts [format "REVB PREVIEW: the change costs %.1f ps on its endpoints (A %.1f ps, B %.1f ps, margin %.1f ps)" \
          [expr {$slack_a - $slack_b}] $slack_a $slack_b $margin]
if {$slack_b < $margin} {
    preview_failed [format "B's endpoints keep %.1f ps against %.1f" $slack_b $margin]
}
puts [format "REVB PREVIEW PASS: B's endpoints keep %.1f ps" $slack_b]
