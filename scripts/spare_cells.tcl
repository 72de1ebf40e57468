# Spare clusters, placed after global placement so that they join the chains
#
# Sourced by the flow with the placed database loaded. Every cell of a
# cluster sits at the cluster's centre until detailed placement legalizes it.

source [file dirname [info script]]/../flow/ntr_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Clusters stand on a grid whose pitch keeps every point within NTR_SPARE_REACH
# um of one (22 by default), measured along x plus y. Grid points on macros,
# their halos or blockages, or with no flop within that distance are dropped,
# and any flop left beyond it gets a cluster of its own nearby, which leaves
# 3 um for legalization against the 25 um target. At the top, timing repair
# and the ECO moved flops and clusters further: one flop of the routed top
# ended 27.3 um from a cluster's centre (runs/tenth_pass.rst), and with 19
# the placed top already had one 23.5 um away, so the top asks for 17.
set reach [expr {[info exists ::env(NTR_SPARE_REACH)] ? $::env(NTR_SPARE_REACH) : 22.0}]
set core_width [ntr_um $block [$core dx]]
set core_height [ntr_um $block [$core dy]]
set columns [expr {int(ceil($core_width / $reach))}]
set rows [expr {int(ceil($core_height / $reach))}]

set spare_set [ntr_spare_set]
set set_area 0.0
foreach {kind name} $spare_set {
    set master [$db findMaster $name]
    set set_area [expr {$set_area + [ntr_um $block [$master getWidth]] * [ntr_um $block [$master getHeight]]}]
}

# Sized for 2.5% of the cell area expected at routing. The first full pass
# grew 15% from placement to routing in the partition and 17% in the top by
# global route, and left both spare shares just under 2.5%, so we allow 25%.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [ntr_um $block [$master getWidth]] * [ntr_um $block [$master getHeight]]}]
    }
}
set spare_area [expr {0.025 * 1.25 * $cell_area}]

# Macros with their halos, and placement blockages
set keepouts {}
set halo [ntr_dbu $block 2.5]
foreach macro [ntr_macros $block] {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc ntr_kept_out {x y keepouts} {
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}
proc ntr_clear_spot {block x y keepouts core} {
    set step [ntr_dbu $block 0.5]
    for {set ring 0} {$ring < 80} {incr ring} {
        set offset [expr {$ring * $step}]
        foreach {dx dy} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 1 -1 -1 1 1 1} {
            set cx [expr {$x + $dx * $offset}]
            set cy [expr {$y + $dy * $offset}]
            if {$cx <= [$core xMin] || $cx >= [$core xMax] || $cy <= [$core yMin] || $cy >= [$core yMax]} {
                continue
            }
            if {![ntr_kept_out $cx $cy $keepouts]} {
                return [list $cx $cy]
            }
        }
    }
    error "Spares: no clear spot near [ntr_um $block $x] [ntr_um $block $y]"
}

set limit [ntr_dbu $block $reach]
set flops {}
foreach inst [$block getInsts] {
    if {[ntr_is_flop [$inst getMaster]]} {
        lappend flops [$inst getLocation]
    }
}
proc ntr_nearest {point points} {
    lassign $point x y
    set nearest 1e12
    foreach other $points {
        set nearest [expr {min($nearest, abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]))}]
    }
    return $nearest
}

set sites {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
        if {![ntr_kept_out $x $y $keepouts] && [ntr_nearest [list $x $y] $flops] <= $limit} {
            lappend sites [list $x $y]
        }
    }
}
foreach flop $flops {
    if {[ntr_nearest $flop $sites] > $limit} {
        lappend sites [ntr_clear_spot $block {*}$flop $keepouts $core]
    }
}
set total_sets [expr {max([llength $sites], int(ceil($spare_area / $set_area)))}]

set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm clk] getNet]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set spare_count 0
set set_count 0
set cluster 0
foreach site $sites {
    lassign $site x y
    set prefix spare_c$cluster

    set tie [odb::dbInst_create $block $tie_low ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    set sets [expr {$total_sets / [llength $sites] + ($cluster < $total_sets % [llength $sites])}]
    # Clusters inside the top's grant region hold NTR_GRANT_SPARE_SETS sets
    # at least: revision B's change needs four AOI22s and ten AO21s beside
    # the grant's round-robin, and a cluster of one set has one of each.
    if {[info exists ::env(NTR_GRANT_REGION)] && [info exists ::env(NTR_GRANT_SPARE_SETS)]} {
        lassign $::env(NTR_GRANT_REGION) gx0 gy0 gx1 gy1
        set ux [ntr_um $block $x]
        set uy [ntr_um $block $y]
        if {$ux >= $gx0 && $ux <= $gx1 && $uy >= $gy0 && $uy <= $gy1} {
            set sets [expr {max($sets, $::env(NTR_GRANT_SPARE_SETS))}]
        }
    }
    incr set_count $sets
    for {set copy 0} {$copy < $sets} {incr copy} {
        set index 0
        foreach {kind name} $spare_set {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_${copy}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable }
                    SI { }
                    default { $iterm connect $tie_net }
                }
            }
            # Spare flops stay free for the clock tree builder, which stops
            # on a dont_touch sink.
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            } else {
                set output [odb::dbNet_create $block ${prefix}_${kind}_${copy}_${index}_q]
                [$inst findITerm QN] connect $output
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr index
            incr spare_count
        }
    }
    incr cluster
}
puts "Spares: $spare_count cells in $set_count sets over [llength $sites] clusters"
