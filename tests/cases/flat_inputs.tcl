# A placed level's netlist and its parasitics estimated from placement

# The wire RC is given in the Liberty's units
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
    read_liberty $library
}
read_db $::env(CASE_DB)
source [file dirname [info script]]/../../flow/set_rc.tcl
estimate_parasitics -placement -spef_file $::env(CASE_OUT).spef

# Taps and fill have no signal pins and stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CASE_OUT).v
