# Partition macros: context row across the middle, descriptor in the north-east corner

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ntr_um $block [$core xMin]]
set core_right [ntr_um $block [$core xMax]]
set core_top [ntr_um $block [$core yMax]]

# Origins go on the site grid in x and on a multiple of eight rows in y, which
# also puts the macros' M4 pins on the M4 tracks (0.048 um pitch).
set step_x 0.054
set step_y 2.16
proc ntr_snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# Pin edges of neighbouring pairs share one channel, wide enough for a halo,
# a column of hold buffers and the other halo.
set channel 7.0
set row_gap [expr {2 * $step_y}]

# Descriptor
set descriptors [ntr_insts_of $block fakeram7_64x256]
if {[llength $descriptors] != 1} {
    error "Macros: expected one descriptor macro, found [llength $descriptors]"
}
set descriptor [lindex $descriptors 0]
set master [$descriptor getMaster]
set width [ntr_um $block [$master getWidth]]
set height [ntr_um $block [$master getHeight]]

# Its pins are on its west edge, so R0 faces them towards the resolution
# logic in the middle of the north band. It stands clear of the north edge:
# flush with it, the bus bits whose pins lie above it had only M6 to leave
# by, and global routing overflowed there.
set north_strip 6.48
set x [ntr_snap_down [expr {$core_right - $width}] $step_x]
set y [ntr_snap_down [expr {$core_top - $height - $north_strip}] $step_y]
place_macro -macro_name [$descriptor getName] -location [list $x $y] -orientation R0 -exact
set descriptor_bottom $y

# Context row
# Upright pairs, R0 then MY, stand back to back so that each pair shows its
# pins to the west and to the east. A channel follows every MY macro.
set context [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [ntr_insts_of $block fakeregfile_*]]
if {![llength $context]} {
    error "Macros: no context macros found"
}
set height [ntr_um $block [[[lindex $context 0] getMaster] getHeight]]
set y [ntr_snap_down [expr {$descriptor_bottom - $row_gap - $height}] $step_y]
set x [ntr_snap_down [expr {$core_left + $channel}] $step_x]
set index 0
foreach inst $context {
    set width [ntr_um $block [[$inst getMaster] getWidth]]
    set orient [expr {$index % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $width}]
    if {$orient eq "MY"} {
        set x [ntr_snap_down [expr {$x + $channel}] $step_x]
    }
    incr index
}
if {$x > $core_right} {
    error "Macros: context row ends at $x um, beyond the core edge at $core_right um"
}

foreach inst [ntr_macros $block] {
    $inst setPlacementStatus FIRM
}
