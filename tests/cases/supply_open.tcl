# A context macro cut off from VDD must stop the flow

read_db $::env(CASE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
source $::env(NTR_FLOW)/grid_check.tcl
