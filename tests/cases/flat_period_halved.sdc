# The top's functional constraints with the core clock at twice its frequency

set functional [file join [file dirname [info script]] .. .. constraints ntr_top.func.sdc]
set handle [open $functional]
set constraints [read $handle]
close $handle
if {![regsub {create_clock -name clk -period 1176 } $constraints {create_clock -name clk -period 588 } constraints]} {
    error "$functional has no 1176 ps clk"
}
eval $constraints
