# Stop on an illegal macro placement

source $::env(NTR_FLOW)/ntr_util.tcl

set faults [ntr_macro_faults [ord::get_db_block]]
if {[llength $faults]} {
    error "Macros: [join $faults {; }]"
}
