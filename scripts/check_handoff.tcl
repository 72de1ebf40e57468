#!/usr/bin/env tclsh
# Hand-off folder of one level: every view there, non-empty and of that level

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

if {[llength $faults]} {
    puts "HANDOFF FAILED $name: [join $faults {, }]"
    exit 1
}
puts "HANDOFF PASS $name: [expr {[llength $views] / 3}] files of $level"
