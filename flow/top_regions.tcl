# Grant region
#
# The one-cycle grant loop (the parser queue's judge, the issue grant and the
# admission) stands in one box beside the issue buffer's west end, so that
# its own wires are short; every signal that enters it comes from a register.
# Placed freely, the loop's cells spread over the north strip and the grant
# register's paths to the admission read -196 ps at global routing.
#
# The global placer does not keep a group inside its region here: with the
# cells in a group from the floorplan on, it diverged (GPL-0305) with their
# overflow fixed from the first iteration, and with the cells only in the
# region every one of them was placed outside it. So the box is made after
# global placement. The loop's cells are drawn into it, each keeping its place
# relative to the others, and the detailed placer legalizes them inside it.

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
lassign $::env(NTR_GRANT_REGION) x0 y0 x1 y1
set left [ntr_dbu $block $x0]
set bottom [ntr_dbu $block $y0]
set right [ntr_dbu $block $x1]
set top [ntr_dbu $block $y1]
set region [odb::dbRegion_create $block grant_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region grant_group]

set members {}
foreach inst [$block getInsts] {
    if {[regexp $::env(NTR_GRANT_CELLS) [$inst getName]]} {
        $group addInst $inst
        lappend members $inst
    }
}
if {![llength $members]} {
    error "Grant region: no cell matches '$::env(NTR_GRANT_CELLS)'"
}

# Spread of the members as placed
set low_x 1e12
set low_y 1e12
set high_x -1e12
set high_y -1e12
foreach inst $members {
    lassign [$inst getLocation] x y
    set low_x [expr {min($low_x, $x)}]
    set low_y [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
}

# Drawn into the box, a 2 um margin inside its edges
set margin [ntr_dbu $block 2.0]
set scale_x [expr {double($right - $left - 2 * $margin) / max(1, $high_x - $low_x)}]
set scale_y [expr {double($top - $bottom - 2 * $margin) / max(1, $high_y - $low_y)}]
foreach inst $members {
    lassign [$inst getLocation] x y
    set new_x [expr {$left + $margin + int(($x - $low_x) * $scale_x)}]
    set new_y [expr {$bottom + $margin + int(($y - $low_y) * $scale_y)}]
    $inst setLocation $new_x $new_y
}
puts "Grant region: [llength $members] cells drawn from\
    [ntr_um $block $low_x] [ntr_um $block $low_y] [ntr_um $block $high_x] [ntr_um $block $high_y] into $x0 $y0 $x1 $y1 um"
