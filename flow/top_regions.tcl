# Grant region
#
# The one-cycle grant loop (the parser queue's judge, the issue grant and the
# admission) stands in one box beside the issue buffer's west end, so that
# its own wires are short; every signal that enters it comes from a register.
# Placed freely, the loop's cells spread over the north strip and the grant
# register's paths to the admission read -196 ps at global routing.

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
lassign $::env(NTR_GRANT_REGION) x0 y0 x1 y1
set region [odb::dbRegion_create $block grant_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ntr_dbu $block $x0] [ntr_dbu $block $y0] [ntr_dbu $block $x1] [ntr_dbu $block $y1]
set members 0
foreach inst [$block getInsts] {
    if {[regexp $::env(NTR_GRANT_CELLS) [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
if {!$members} {
    error "Grant region: no cell matches '$::env(NTR_GRANT_CELLS)'"
}
puts "Grant region: $members cells in $x0 $y0 $x1 $y1 um"
