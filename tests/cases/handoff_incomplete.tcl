#!/usr/bin/env tclsh
# Two hand-off folders of the partition: one whole, one with the LEF missing,
# the fast SPEF empty and the top's netlist in place of the partition's

lassign $argv whole broken
set level ntr_partition

proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

proc write_folder {folder level} {
    file delete -force $folder
    file mkdir $folder
    set handle [open $folder/$level.gds wb]
    puts -nonewline $handle "\x00\x06\x00\x02\x02\x58"
    close $handle
    write_file $folder/$level.lef "VERSION 5.8 ;\nMACRO $level\nEND $level\n"
    write_file $folder/$level.v "module $level (clk);\ninput clk;\nendmodule\n"
    foreach mode {func shift} {
        write_file $folder/$level.$mode.sdc "create_clock -name clk -period 1176 \[get_ports clk\]\n"
    }
    foreach corner {slow typical fast} {
        write_file $folder/${level}_$corner.lib "library (${level}_$corner) {\n}\n"
        write_file $folder/${level}_$corner.spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$level\"\n"
    }
}

write_folder $whole $level
write_folder $broken $level
file delete $broken/$level.lef
write_file $broken/${level}_fast.spef ""
write_file $broken/$level.v "module ntr_top (clk);\ninput clk;\nendmodule\n"
