# Wire parasitics for estimates: the platform's layers, with clock wires as M5
#
# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, and M5 has 19, so its wires are estimated as M5, or as the
# layer that a level names.
#
# A level may scale the estimates by its routed wires (NTR_SIGNAL_RC_SCALE and
# NTR_CLOCK_RC_SCALE, each "resistance capacitance"). The values scaled are the
# platform's signal estimate and its M5 layer (setRC.tcl).

source $::env(PLATFORM_DIR)/setRC.tcl

# The layer whose wires the clock's estimate takes, M5 unless a level names
# another (NTR_CLOCK_LAYER), with the platform's values for it
set clock_layer [expr {[info exists ::env(NTR_CLOCK_LAYER)] && $::env(NTR_CLOCK_LAYER) ne "" ?
    $::env(NTR_CLOCK_LAYER) : "M5"}]
set clock_rc [dict create M5 {1.93005E-02 1.71593E-01} M6 {1.18619E-02 1.76146E-01} M7 {1.25311E-02 1.47030E-01}]
if {![dict exists $clock_rc $clock_layer]} {
    error "NTR_CLOCK_LAYER must be M5, M6 or M7, not '$clock_layer'"
}
set_wire_rc -clock -layer $clock_layer

proc ntr_scaled_rc {kind variable resistance capacitance} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        return
    }
    set scale $::env($variable)
    if {[llength $scale] != 2 || ![string is double -strict [lindex $scale 0]] ||
        ![string is double -strict [lindex $scale 1]]} {
        error "$variable must be two numbers, resistance and capacitance: '$scale'"
    }
    lassign $scale rs cs
    set_wire_rc $kind -resistance [expr {$resistance * $rs}] -capacitance [expr {$capacitance * $cs}]
    puts "Wire estimate $kind: resistance x$rs, capacitance x$cs"
}
ntr_scaled_rc -signal NTR_SIGNAL_RC_SCALE 3.23151E-02 1.73323E-01
ntr_scaled_rc -clock NTR_CLOCK_RC_SCALE {*}[dict get $clock_rc $clock_layer]
