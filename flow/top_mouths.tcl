# Channel mouths opened again before legalization
#
# The mouths' placement blockages (top_macros.tcl) keep global placement and
# placement repair's buffers out of them. The detailed placer cannot keep
# them: its row check fails on every tap and end cap that the blockages
# cover, which stand there from the floorplan. So each movable cell still in
# a mouth is set just outside it, at the edge nearer to it, the blockages are
# taken away, and the detailed placer legalizes from there. The tree, repair
# and hold buffers may use the channels later.

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
set mouths [ntr_channel_mouths $block $::env(NTR_CHANNEL_MOUTH)]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $mouths {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            if {$y1 - $y <= $y - $y0} {
                $inst setLocation $x $y1
            } else {
                $inst setLocation $x [expr {$y0 - $row_height}]
            }
            incr moved
            break
        }
    }
}

set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $mouths} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
if {$opened != [llength $mouths]} {
    error "Channel mouths: $opened of [llength $mouths] blockages found"
}
puts "Channel mouths: $moved cells set outside, $opened blockages taken away"
