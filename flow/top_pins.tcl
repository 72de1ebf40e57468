# Top pins, placed after the grid so that they keep clear of its shapes

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set left [ntr_um $block [$die xMin]]
set right [ntr_um $block [$die xMax]]
set bottom [ntr_um $block [$die yMin]]
set top [ntr_um $block [$die yMax]]

# No grid in the notch
# Straps that cross it are cut back to its north edge.
set notch_right [ntr_dbu $block 70.0]
set notch_top [ntr_dbu $block 60.0]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] >= $notch_right || [$box yMin] >= $notch_top} {
                continue
            }
            if {[$box isVia] || [$box yMax] <= $notch_top} {
                error "Grid: [$net getName] has a shape inside the notch"
            }
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            set coordinates [list [$box xMin] $notch_top [$box xMax] [$box yMax]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$coordinates $shape
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] < $notch_right && [$box yMin] < $notch_top} {
                odb::dbBPin_destroy $bpin
                break
            }
        }
    }
}

source $::env(NTR_FLOW)/grid_check.tcl

# Supply pins on the M7 straps alone
ntr_keep_supply_pins $block M7

# North edge centre: exit in, issue out, core clock and reset
# Bit i of both buses sit side by side, as their buffers do in the strip.
set north {}
set exit_bits [ntr_bus $block exit_data]
set issue_bits [ntr_bus $block issue_data]
set half [expr {[llength $exit_bits] / 2}]
foreach exit_bit $exit_bits issue_bit $issue_bits {
    if {[llength $north] == 2 * $half} {
        lappend north exit_valid exit_ready clk rst_n issue_valid issue_ready
    }
    lappend north $exit_bit $issue_bit
}
ntr_place_pins $block $north north $top M5 182.5 422.5

# South edge centre: deparser out
set deparser_bits [ntr_bus $block deparser_data]
set south [concat [lrange $deparser_bits 0 [expr {$half - 1}]] deparser_valid deparser_ready \
    [lrange $deparser_bits $half end]]
ntr_place_pins $block $south south $bottom M5 202.5 402.5

# Notch edges: parser in
# Most of the bus stands on the north-facing edge under the west column, where
# the parser input buffer sits; the top bits turn the corner onto the
# east-facing edge.
set parser_bits [ntr_bus $block parser_data]
set split 432
ntr_place_pins $block [concat parser_valid parser_ready [lrange $parser_bits 0 [expr {$split - 1}]]] \
    south 60.0 M5 1.0 69.0
ntr_place_pins $block [lreverse [lrange $parser_bits $split end]] west 70.0 M4 31.0 59.0

# West edge above the notch: ring, scan and test
set west [list ring_clk ring_rst_n ring_in_valid {*}[ntr_bus $block ring_in_data] \
    ring_out_valid {*}[ntr_bus $block ring_out_data] \
    scan_en test_mode {*}[ntr_bus $block scan_in] {*}[ntr_bus $block scan_out]]
ntr_place_pins $block [lreverse $west] west $left M4 61.0 129.0

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "Pins: port [$bterm getName] has no pin"
    }
}
