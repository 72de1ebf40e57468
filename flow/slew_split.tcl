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
# legalize. It returns the names of the nets it changed.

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
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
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
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend changed $name [$buffered getName]
        puts [format "Slew split: %s, %d of its loads on %s at (%.1f, %.1f) um" $name [llength $moved] \
            [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr index
    }
    puts "Slew split: [expr {[llength $changed] / 2}] nets buffered at their far loads"
    return $changed
}
