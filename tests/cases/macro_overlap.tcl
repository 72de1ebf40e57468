# The descriptor macro moved onto the context row must stop the flow

source $::env(NTR_FLOW)/ntr_util.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        $inst setPlacementStatus PLACED
        $inst setLocation [ntr_dbu $block 20.0] [ntr_dbu $block 20.0]
        $inst setPlacementStatus FIRM
    }
}
source $::env(NTR_FLOW)/macro_check.tcl
