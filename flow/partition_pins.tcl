# Partition pins, placed after the grid so that they keep clear of the M5 straps

source $::env(NTR_FLOW)/ntr_util.tcl
source $::env(NTR_FLOW)/grid_check.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set left [ntr_um $block [$die xMin]]
set right [ntr_um $block [$die xMax]]
set bottom [ntr_um $block [$die yMin]]
set top [ntr_um $block [$die yMax]]
set corner 1.0

# North edge: packet in, recirculation out, scoreboard update
# Bit i of the exit and recirculation buses sit side by side, as they run
# along the top's north strip, with the control pins in the middle.
set north {}
set exit_bits [ntr_bus $block exit_data]
set recirc_bits [ntr_bus $block recirc_data]
set half [expr {[llength $exit_bits] / 2}]
foreach exit_bit $exit_bits recirc_bit $recirc_bits {
    if {[llength $north] == 2 * $half} {
        lappend north exit_valid recirc_valid recirc_more recirc_ready sb_valid sb_increment
        lappend north {*}[ntr_bus $block sb_key]
    }
    lappend north $exit_bit $recirc_bit
}
ntr_place_pins $block $north north $top M5 [expr {$left + $corner}] [expr {$right - $corner}]

# South edge: done out
set done_bits [ntr_bus $block done_data]
set south [concat [lrange $done_bits 0 [expr {$half - 1}]] done_valid done_ready \
    [lrange $done_bits $half end]]
ntr_place_pins $block $south south $bottom M5 [expr {$left + $corner}] [expr {$right - $corner}]

# West edge: configuration in, clock, reset and scan, configuration out,
# from north to south, so that the clock enters near the middle
set west [list cfg_valid cfg_write {*}[ntr_bus $block cfg_address] {*}[ntr_bus $block cfg_wdata] \
    clk rst_n scan_en test_mode {*}[ntr_bus $block scan_in] {*}[ntr_bus $block scan_out] \
    cfg_rvalid {*}[ntr_bus $block cfg_rdata]]
ntr_place_pins $block [lreverse $west] west $left M4 [expr {$bottom + $corner}] [expr {$top - $corner}]

# Supply pins on the M6 straps alone
ntr_keep_supply_pins $block M6

# Every port must have a place now
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "Pins: port [$bterm getName] has no pin"
    }
}
