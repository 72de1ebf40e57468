# Long-wire slew misses that the resizer leaves, mended by a buffer on the
# way to the far loads
#
# The top's repairs at global routing and after routing plan with placement
# estimates, while the timer reads the untouched nets' global routes or
# extraction. A net whose route detours then reads over the slew limit at its
# far loads although its driver is fast, and repair_design, which sees the
# net's short estimate, leaves it. On the top of commit f98fbe3 the issue
# link's select nets read 391 ps at their far loads against 320, with 47 ps
# at the driver (an INVx13), before and after repair_design.
#
# ntr_split_slow_nets reads the timer's slew violators, and for each signal
# net with a violating load pin moves the loads that lie at least 60% as far
# from the driver as its nearest violating load onto one new buffer, halfway
# from the driver to their centre, for the caller's detailed placement to
# legalize. A plain buffer whose own output reads over the limit takes the
# next stronger buffer. It returns the names of the nets it changed.

# A net from one strip to the other cannot cross a partition, whose layers
# the top leaves alone, so its route runs through a channel on the lower
# layers. On the seventeenth pass's top such a net took 292 um, 222 of them on
# M2 and M3, while its halfway buffer, placed over the partition, was
# legalized to the partition's edge. A point inside a block moves to the
# channel or end of the row nearest to it, at the same height, or for a block
# that the driver faces from the west or east, to the strip above or below.

proc ntr_split_outside_blocks {block x y dx dy} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach box $boxes {
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set gap [ord::microns_to_dbu 3.0]
        if {$dy <= [$box yMin] || $dy >= [$box yMax]} {
            # driver in a strip: to the nearer side, then into the channel
            set left [$box xMin]
            set right [$box xMax]
            foreach other $boxes {
                if {$other eq $box || [$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} {
                    continue
                }
                if {[$other xMax] <= $left && $left - [$other xMax] < 4 * $gap} {
                    set left_channel [expr {([$other xMax] + $left) / 2}]
                }
                if {[$other xMin] >= $right && [$other xMin] - $right < 4 * $gap} {
                    set right_channel [expr {([$other xMin] + $right) / 2}]
                }
            }
            set west [expr {[info exists left_channel] ? $left_channel : $left - $gap}]
            set east [expr {[info exists right_channel] ? $right_channel : $right + $gap}]
            set x [expr {$x - $left <= $right - $x ? $west : $east}]
        } else {
            set y [expr {$y - [$box yMin] <= [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
        }
        break
    }
    return [list $x $y]
}

proc ntr_split_slow_nets {prefix master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "Slew split: no master $master_name"
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set loads_of [dict create]
    set drivers [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
            continue
        }
        dict lappend loads_of [$net getName] $iterm
    }
    set changed {}
    set index 0
    dict for {name violating} $loads_of {
        set net [$block findNet $name]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        set nearest 1e12
        foreach iterm $violating {
            lassign [$iterm getAvgXY] ok x y
            set nearest [expr {min($nearest, abs($x - $dx) + abs($y - $dy))}]
        }
        set moved {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {abs($x - $dx) + abs($y - $dy) >= 0.6 * $nearest} {
                lappend moved $iterm
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {![llength $moved]} {
            continue
        }
        for {} {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} \
            {incr index} {}
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set buffered [odb::dbNet_create $block ${prefix}_net_$index]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        foreach iterm [$buffer getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect [$block findNet VDD]
            } elseif {$type eq "GROUND"} {
                $iterm connect [$block findNet VSS]
            }
        }
        # halfway from the driver to the loads' centre: the slew of a long
        # wire grows with the square of its length
        set x [expr {($dx + $sum_x / [llength $moved]) / 2}]
        set y [expr {($dy + $sum_y / [llength $moved]) / 2}]
        lassign [ntr_split_outside_blocks $block $x $y $dx $dy] x y
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend changed $name [$buffered getName]
        puts [format "Slew split: %s, %d of its loads on %s at (%.1f, %.1f) um" $name [llength $moved] \
            [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr index
    }
    # A buffer whose own output reads over the limit on its extracted net
    # takes the next stronger buffer of its threshold voltage: after the
    # eleventh pass's top ECO, 25 placement buffers (place*/Y) still read up
    # to 344.7 ps at SS, since repair_design saw their nets' short estimates.
    set resized 0
    dict for {name inst} $drivers {
        if {[$inst isDoNotTouch] || [llength $changed] && [lsearch -exact $changed [[[$inst findITerm Y] getNet] getName]] >= 0} {
            continue
        }
        set stronger [ntr_stronger_buffer [$inst getMaster]]
        if {$stronger eq ""} {
            continue
        }
        puts "Slew split: $name from [[$inst getMaster] getName] to [$stronger getName]"
        $inst swapMaster $stronger
        lappend changed [[[$inst findITerm Y] getNet] getName]
        incr resized
    }
    puts "Slew split: [expr {([llength $changed] - $resized) / 2}] nets buffered at their far loads, $resized drivers resized"
    return $changed
}

# The next buffer up in drive of the same threshold voltage, empty for the
# strongest or for a cell that is not a plain buffer
proc ntr_stronger_buffer {master} {
    if {![regexp {^BUF(x\d+f?)_(ASAP7_75t_.*)$} [$master getName] -> size flavour]} {
        return ""
    }
    set sizes {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
    set index [lsearch -exact $sizes $size]
    if {$index < 0} {
        return ""
    }
    foreach next [lrange $sizes [expr {$index + 1}] end] {
        set stronger [[ord::get_db] findMaster BUF${next}_$flavour]
        if {$stronger ne "NULL"} {
            return $stronger
        }
    }
    return ""
}
