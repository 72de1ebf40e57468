# One mode's SDC against the synthesized netlist, read as sign-off reads it
#
# Run through the flow's 'run' target with NTR_SDC and SIGNOFF_MODE set. Any
# warning while the SDC is read (a name that matches nothing, for one) fails,
# and so does any finding of check_setup.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(NTR_FLOW)/ntr_util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
source $::env(PLATFORM_DIR)/setRC.tcl

utl::teeStringBegin
set stopped [catch {read_sdc $::env(NTR_SDC)} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -inline {\[(?:WARNING|ERROR) [A-Z]+-\d+\][^\n]*} $log]
if {$stopped} {
    lappend warnings "read_sdc stopped: $message"
}
foreach warning $warnings {
    puts "SDC: $warning"
}

# In shift mode the clock gates' test enable is held at 1, and OpenSTA then
# passes no edge through them, so every gated register reads as unclocked.
# Sign-off times them; here that mode skips the endpoint check.
set mode $::env(SIGNOFF_MODE)
set endpoints [expr {$mode ne "shift"}]
if {!$endpoints} {
    puts "NOTE: unconstrained endpoints not checked in $mode mode"
}
set clean [expr {![catch {ntr_require_constrained $endpoints}]}]

if {[llength $warnings] || !$clean} {
    puts "CONSTRAINTS FAILED ($mode): [llength $warnings] warnings while reading,\
        check_setup [expr {$clean ? {clean} : {not clean}}]"
    exit 1
}
puts "CONSTRAINTS PASSED ($mode)"
