#!/usr/bin/env tclsh
# Hand-off folder of one level: every view there, non-empty and of that level,
# and the top's footprint clear of its notch

if {[llength $argv] != 2} {
    puts "usage: check_handoff.tcl FOLDER LEVEL"
    exit 2
}
lassign $argv folder level
set name [file tail $folder]

proc first_bytes {path count} {
    set handle [open $path rb]
    set bytes [read $handle $count]
    close $handle
    return $bytes
}

proc text_head {path} {
    set handle [open $path r]
    set text [read $handle 65536]
    close $handle
    return $text
}

# Expected files and what each must hold near its start
set views [list \
    $level.gds gds {} \
    $level.lef text "MACRO $level" \
    $level.v text "module $level" \
    $level.func.sdc text "create_clock" \
    $level.shift.sdc text "create_clock"]
foreach corner {slow typical fast} {
    lappend views ${level}_$corner.lib text "library (${level}_$corner)"
    lappend views ${level}_$corner.spef text "*DESIGN \"$level\""
}

set faults {}
if {![file isdirectory $folder]} {
    lappend faults "the folder does not exist"
} else {
    foreach {file kind marker} $views {
        set path [file join $folder $file]
        if {![file exists $path]} {
            lappend faults "$file is missing"
        } elseif {[file size $path] == 0} {
            lappend faults "$file is empty"
        } elseif {$kind eq "gds"} {
            # a GDSII stream opens with its HEADER record
            if {[first_bytes $path 4] ne "\x00\x06\x00\x02"} {
                lappend faults "$file is not a GDSII stream"
            }
        } elseif {[string first $marker [text_head $path]] < 0} {
            lappend faults "$file lacks '$marker'"
        }
    }
}

# Notch
# The top's notch (x0 y0 x1 y1 in um, from the specification's Floorplan
# section) lies outside the block.
set notch {}
if {$level eq "ntr_top"} {
    set notch {0 0 70 60}
}

proc enters_notch {notch x0 y0 x1 y1} {
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    return [expr {$x0 < $notch_x1 && $x1 > $notch_x0 && $y0 < $notch_y1 && $y1 > $notch_y0}]
}

# Footprint in the abstract
# The OVERLAP rectangles and the notch must tile the SIZE box, and no OBS or
# pin shape may enter the notch.
set lef [file join $folder $level.lef]
set size {}
if {[llength $notch] && [file isfile $lef] && [file size $lef] > 0} {
    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle
    set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
    set rect_pattern "^\\s*RECT\\s+(?:MASK\\s+\\d+\\s+)?($number)\\s+($number)\\s+($number)\\s+($number)\\s*;"
    set macro 0
    set geometry 0
    set pin ""
    set overlap {}
    set obstructions_in 0
    set overlap_in 0
    set pins_in {}
    set unread {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "MACRO"} {
            set macro [expr {[lindex $words 1] eq $level}]
        } elseif {!$macro} {
            continue
        } elseif {$geometry} {
            if {$keyword eq "END"} {
                set geometry 0
            } elseif {$keyword eq "LAYER"} {
                set layer [lindex $words 1]
            } elseif {[regexp $rect_pattern $line -> x0 y0 x1 y1]} {
                set inside [enters_notch $notch $x0 $y0 $x1 $y1]
                if {$pin ne ""} {
                    if {$inside && $pin ni $pins_in} {
                        lappend pins_in $pin
                    }
                } elseif {$layer eq "OVERLAP"} {
                    lappend overlap [list $x0 $y0 $x1 $y1]
                    incr overlap_in $inside
                } else {
                    incr obstructions_in $inside
                }
            } elseif {[llength $words] && $keyword ne "CLASS"} {
                lappend unread [string trim $line]
            }
        } elseif {$keyword eq "SIZE"} {
            if {[regexp "^\\s*SIZE\\s+($number)\\s+BY\\s+($number)\\s*;" $line -> width height]} {
                set size [list $width $height]
            } else {
                lappend unread [string trim $line]
            }
        } elseif {$keyword eq "ORIGIN"} {
            if {![regexp "^\\s*ORIGIN\\s+($number)\\s+($number)\\s*;" $line -> x y] || $x != 0 || $y != 0} {
                lappend unread [string trim $line]
            }
        } elseif {$keyword eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {$keyword eq "PORT"} {
            set geometry 1
            set layer ""
        } elseif {$keyword eq "OBS"} {
            set pin ""
            set geometry 1
            set layer ""
        }
    }

    if {![llength $size]} {
        lappend faults "$level.lef gives no SIZE"
    }
    if {[llength $unread]} {
        lappend faults "$level.lef has lines the check cannot read ([llength $unread], first '[lindex $unread 0]')"
    }
    if {![llength $overlap]} {
        lappend faults "$level.lef has no OVERLAP footprint"
    }
    if {$overlap_in} {
        lappend faults "$level.lef has OVERLAP in the notch ($overlap_in rectangles)"
    }
    if {$obstructions_in} {
        lappend faults "$level.lef has OBS in the notch ($obstructions_in rectangles)"
    }
    if {[llength $pins_in]} {
        lappend faults "$level.lef has pins in the notch ([llength $pins_in], first [lindex $pins_in 0])"
    }

    # Every cell of the grid that the edges make lies in the SIZE box exactly
    # when the notch or an OVERLAP rectangle covers it.
    if {[llength $size] && [llength $overlap]} {
        lassign $size width height
        lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
        set xs [list 0 $width $notch_x0 $notch_x1]
        set ys [list 0 $height $notch_y0 $notch_y1]
        foreach rect $overlap {
            lappend xs [lindex $rect 0] [lindex $rect 2]
            lappend ys [lindex $rect 1] [lindex $rect 3]
        }
        set xs [lsort -real -unique $xs]
        set ys [lsort -real -unique $ys]
        set tiled 1
        foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
            foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
                set x [expr {($x0 + $x1) / 2.0}]
                set y [expr {($y0 + $y1) / 2.0}]
                set covered [enters_notch $notch $x $y $x $y]
                foreach rect $overlap {
                    lassign $rect left bottom right top
                    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                        set covered 1
                    }
                }
                if {$covered != ($x > 0 && $x < $width && $y > 0 && $y < $height)} {
                    set tiled 0
                }
            }
        }
        if {!$tiled} {
            lappend faults "the OVERLAP of $level.lef and the notch do not make up its SIZE box"
        }
    }
}

# Outline in the layout
# The flow's GDS merge draws the die on DIEAREA (235/0) in the level's own
# cell. That cell must hold one outline there, the LEF's SIZE box less the
# notch, and no other boundary in the notch.
set gds [file join $folder $level.gds]
if {[llength $notch] && [llength $size] && [file isfile $gds] && [first_bytes $gds 4] eq "\x00\x06\x00\x02"} {
    set handle [open $gds rb]
    set stream [read $handle]
    close $handle
    set cell_name [binary format a[expr {([string length $level] + 1) / 2 * 2}] $level]
    set offset [string first [binary format SuSu [expr {4 + [string length $cell_name]}] 0x0606]$cell_name $stream]
    set type ""
    set element 0
    set outlines {}
    set shapes {}
    while {$offset >= 0 && [binary scan $stream @${offset}SuH4 length type] == 2 && $length >= 4
        && $type ne "0700"} {
        switch $type {
            0800 { set element 1 }
            0d02 { binary scan $stream @[expr {$offset + 4}]S layer }
            0e02 { binary scan $stream @[expr {$offset + 4}]S datatype }
            1003 {
                set count [expr {($length - 4) / 4}]
                if {$element && [binary scan $stream @[expr {$offset + 4}]I$count points]} {
                    if {$layer == 235 && $datatype == 0} {
                        lappend outlines $points
                    } else {
                        lappend shapes $points
                    }
                }
            }
            1100 { set element 0 }
        }
        incr offset $length
    }
    unset stream

    if {$offset < 0} {
        lappend faults "$level.gds has no cell $level"
    } elseif {$type ne "0700"} {
        lappend faults "$level.gds ends inside its cell $level"
    } elseif {[llength $outlines] != 1} {
        lappend faults "the cell $level of $level.gds has [llength $outlines] outlines on DIEAREA, not one"
    } else {
        lassign $size width height
        lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
        set points [lrange [lindex $outlines 0] 0 end-2]
        set scale [expr {[tcl::mathfunc::max {*}$points] / double(max($width, $height))}]
        set expected {}
        foreach {x y} [list $notch_x1 0 $width 0 $width $height 0 $height 0 $notch_y1 $notch_x1 $notch_y1] {
            lappend expected [list [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
        }
        set drawn [lmap {x y} $points {list $x $y}]
        if {[lsort $drawn] ne [lsort $expected]} {
            lappend faults "the outline in $level.gds is not the SIZE box less the notch"
        }
        set scaled_notch [lmap value $notch {expr {$value * $scale}}]
        set shapes_in 0
        foreach points $shapes {
            set xs [lmap {x y} $points {set x}]
            set ys [lmap {x y} $points {set y}]
            incr shapes_in [enters_notch $scaled_notch [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
        if {$shapes_in} {
            lappend faults "the cell $level of $level.gds has boundaries in the notch ($shapes_in)"
        }
    }
}

if {[llength $faults]} {
    puts "HANDOFF FAILED $name: [join $faults {, }]"
    exit 1
}
if {[llength $notch]} {
    puts "HANDOFF PASS $name: [expr {[llength $views] / 3}] files of $level, footprint and outline clear of the notch"
} else {
    puts "HANDOFF PASS $name: [expr {[llength $views] / 3}] files of $level"
}
