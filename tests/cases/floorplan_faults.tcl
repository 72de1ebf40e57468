# A placed partition with one fault for each part of the floorplan check: a
# turned macro, a widened pin channel, a pin on the wrong edge and one above
# M6, a broken chain, a missing spare cluster and too many SLVT cells

source $::env(NTR_FLOW)/ntr_util.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
}

set east ""
foreach inst [ntr_insts_of $block fakeregfile_*] {
    if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} {
        set east $inst
    }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + [ntr_dbu $block 2.0]}] $y
$east setPlacementStatus FIRM

proc move_pin {block name layer_name bottom} {
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x [$box xMin]
    set y [expr {$bottom ? 0 : [$box yMin]}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set layer [[[$block getDataBase] getTech] findLayer $layer_name]
    odb::dbBox_create $bpin $layer $x $y [expr {$x + 32}] [expr {$y + 192}]
    $bpin setPlacementStatus FIRM
}
move_pin $block {exit_data[0]} M5 1
move_pin $block {exit_data[1]} M7 0

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

foreach inst [$block getInsts] {
    if {[string match spare_c0_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_R $name]} {
        set twin [$db findMaster [string range $name 0 end-1]SL]
        if {$twin ne "NULL" && ![$inst isDoNotTouch]} {
            $inst swapMaster $twin
        }
    }
}

write_db $::env(CASE_OUT)
