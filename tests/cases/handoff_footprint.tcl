#!/usr/bin/env tclsh
# Two hand-off folders of the top: one whose LEF and GDS outline are the L
# around the notch, one with a rectangular abstract and outline

lassign $argv l_shaped rectangular

proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

proc record {type {data ""}} {
    return [binary format SuSu [expr {4 + [string length $data]}] $type]$data
}

proc text_data {text} {
    return [binary format a[expr {([string length $text] + 1) / 2 * 2}] $text]
}

# Excess-64 base-16 real of a GDS UNITS record
proc gds_real {value} {
    set exponent 64
    while {$value >= 1.0} {
        set value [expr {$value / 16.0}]
        incr exponent
    }
    while {$value < 1.0 / 16} {
        set value [expr {$value * 16.0}]
        incr exponent -1
    }
    set mantissa [expr {wide(round($value * 2 ** 56))}]
    return [binary format c $exponent][string range [binary format W $mantissa] 1 end]
}

proc boundary {layer points} {
    set element [record 0x0800][record 0x0d02 [binary format S $layer]][record 0x0e02 [binary format S 0]]
    return $element[record 0x1003 [binary format I* $points]][record 0x1100]
}

# Units of 0.25 nm, as the flow's GDS. The partition's cell carries a die box
# of its own, which the check must not take for the top's.
proc write_gds {path outline {blockage ""}} {
    set dates [binary format S12 {0 0 0 0 0 0 0 0 0 0 0 0}]
    set stream [record 0x0002 [binary format S 600]][record 0x0102 $dates][record 0x0206 [text_data case]]
    append stream [record 0x0305 [gds_real 0.00025][gds_real 2.5e-10]]
    append stream [record 0x0502 $dates][record 0x0606 [text_data ntr_partition]]
    append stream [boundary 235 {0 0 0 425920 492000 425920 492000 0 0 0}][record 0x0700]
    append stream [record 0x0502 $dates][record 0x0606 [text_data ntr_top]]
    append stream [record 0x0a00][record 0x1206 [text_data ntr_partition]]
    append stream [record 0x1003 [binary format I2 {320000 120000}]][record 0x1100]
    append stream [boundary 235 $outline]
    if {[llength $blockage]} {
        append stream [boundary 31 $blockage]
    }
    append stream [record 0x0700][record 0x0400]
    set handle [open $path wb]
    puts -nonewline $handle $stream
    close $handle
}

proc write_lef {path obstructions footprint supply} {
    set text "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n\nMACRO ntr_top\n"
    append text "  FOREIGN ntr_top 0 0 ;\n  CLASS BLOCK ;\n  SIZE 611 BY 202 ;\n"
    foreach {name direction layer rect} {
        parser_valid INPUT M5 {10.008 60 10.032 60.192}
        parser_data\[575\] INPUT M4 {70 31.008 70.192 31.032}
        ring_clk INPUT M4 {0 61.008 0.192 61.032}
        deparser_valid OUTPUT M5 {300.024 0 300.048 0.192}
    } {
        append text "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n"
        append text "      LAYER $layer ;\n        RECT  $rect ;\n    END\n  END $name\n"
    }
    append text "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER M7 ;\n"
    append text "        RECT  $supply ;\n    END\n  END VDD\n  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 OVERLAP} {
        set rects [expr {$layer eq "OVERLAP" ? $footprint : $obstructions}]
        if {[llength $rects]} {
            append text "      LAYER $layer ;\n"
            foreach rect $rects {
                append text "        RECT  $rect ;\n"
            }
        }
    }
    append text "  END\nEND ntr_top\n\nEND LIBRARY\n"
    write_file $path $text
}

proc write_folder {folder} {
    file delete -force $folder
    file mkdir $folder
    write_file $folder/ntr_top.v "module ntr_top (clk);\ninput clk;\nendmodule\n"
    foreach mode {func shift} {
        write_file $folder/ntr_top.$mode.sdc "create_clock -name clk -period 1176 \[get_ports clk\]\n"
    }
    foreach corner {slow typical fast} {
        write_file $folder/ntr_top_$corner.lib "library (ntr_top_$corner) {\n}\n"
        write_file $folder/ntr_top_$corner.spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"ntr_top\"\n"
    }
}

# Footprint and outline in the L
set l_shape {{0 60 611 202} {70 0 611 60}}
write_folder $l_shaped
write_lef $l_shaped/ntr_top.lef $l_shape $l_shape {1.0 60 1.288 202}
write_gds $l_shaped/ntr_top.gds {0 240000 0 808000 2444000 808000 2444000 0 280000 0 280000 240000 0 240000}

# Rectangles over the notch, and the notch's placement blockage on 31/0 as
# the flow's GDS merge draws it
write_folder $rectangular
write_lef $rectangular/ntr_top.lef {{0 0 611 202}} {} {1.0 0.27 1.288 202}
write_gds $rectangular/ntr_top.gds {0 0 0 808000 2444000 808000 2444000 0 0 0} \
    {0 0 0 240000 280000 240000 280000 0 0 0}
