# Threshold swap on a routed database
#
# Each cell named in NTR_VT_SWAP takes the SLVT master of its own size. The
# flavours share footprint and pins, so no wire changes and the database is
# written back in place (6_1_fill.odb of the variant, before the flow's final
# report and GDS). It stops on a name that is not found, or whose master has
# no SLVT twin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db [ord::get_db]
foreach name $::env(NTR_VT_SWAP) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "Vt swap: no cell $name"
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin_name]} {
        error "Vt swap: $name is $master, which has no SLVT twin here"
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "Vt swap: no master $twin_name for $name"
    }
    if {![$inst swapMaster $twin]} {
        error "Vt swap: $name could not take $twin_name"
    }
    puts "Vt swap: $name from $master to $twin_name"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
