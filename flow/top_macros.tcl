# Top floorplan: notch, partition row and scoreboard macros

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]

# Notch
# The outline is a rectangle with its south-west corner blocked for placement
# and for routing on every layer (ntr_notch_obstructions), and the rows there
# are cut back.
set notch_right [ntr_dbu $block 70.0]
set notch_top [ntr_dbu $block 60.0]
set blockage [odb::dbBlockage_create $block 0 0 $notch_right $notch_top]
ntr_notch_obstructions $block $notch_right $notch_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_top || [$box xMin] >= $notch_right} {
        continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set first [expr {int(ceil(double($notch_right) / $width))}]
    set count [expr {[$row getSiteCount] - $first}]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$first * $width}] $y $orient HORIZONTAL $count $width
}

# Partitions
# One row from x = 80 um with 10 um channels. Each origin goes on the 0.048 um
# grid of the M5 and M4 tracks, so that the block's pins meet the top's tracks,
# and the last one stays inside the core, whose edge is on the site grid.
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [ntr_insts_of $block ntr_partition]]
if {[llength $partitions] != 4} {
    error "Macros: expected four partitions, found [llength $partitions]"
}
set core_right [ntr_um $block [[$block getCoreArea] xMax]]
set x 80.0
foreach partition $partitions {
    set width [ntr_um $block [[$partition getMaster] getWidth]]
    set origin [expr {min(round($x / 0.048), floor(($core_right - $width) / 0.048)) * 0.048}]
    place_macro -macro_name [$partition getName] -location [list $origin 30.0] -orientation R0 -exact
    set x [expr {$origin + $width + 10.0}]
}

# Channel mouths
# The channels between partitions hold the cells that serve the partitions'
# west-edge pins (configuration, clock, reset and scan), and the north
# strip's buses turn down through their mouths to the partitions' north-edge
# pins. On the top routed at commit c041d00, placement repair had put 164
# buffers into the top 26 um of the channel between partitions 1 and 2, 156
# of them on nets to the partitions' exit_data pins, and 190 of the 639 nets
# through the gcells that overflowed at that channel's mouth had a pin on a
# cell in the channel. The top NTR_CHANNEL_MOUTH um of each channel is
# blocked for global placement and placement repair here, and opened again
# before legalization (top_mouths.tcl).
set mouths [ntr_channel_mouths $block $::env(NTR_CHANNEL_MOUTH)]
foreach box $mouths {
    odb::dbBlockage_create $block {*}$box
}
puts "Macros: [llength $mouths] channel mouths blocked for placement"

# Scoreboard
# Both copies stand upright at the west end of the north strip, one above the
# other, with their pins to the east where the parser queue and the update
# logic are. Origins sit on the site grid and on eight-row steps, which puts
# their M4 pins on the M4 tracks.
set scoreboard [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [ntr_insts_of $block fakeregfile_128x64]]
if {[llength $scoreboard] != 2} {
    error "Macros: expected two scoreboard macros, found [llength $scoreboard]"
}
set y 131.76
foreach macro $scoreboard {
    place_macro -macro_name [$macro getName] -location [list 2.16 $y] -orientation MY -exact
    set y [expr {$y + 34.56}]
}

foreach inst [ntr_macros $block] {
    $inst setPlacementStatus FIRM
}

