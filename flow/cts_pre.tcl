# Before the clock tree: take the SRAMs' clock pins off their clock nets
#
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers that they talk to, and every input pin then needs hold
# buffers. Their pins are hung on the register tree after it is built
# (cts_post.tcl). Hardened partitions stay on: the tree balances them by the
# insertion delay in their timing views.

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
set ::ntr_sram_clocks {}
foreach inst [ntr_macros $block] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    set found 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "Clock tree: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        lappend ::ntr_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
        incr found
    }
    if {!$found} {
        error "Clock tree: [$inst getName] has no clock pin named clk, rclk or wclk"
    }
}
puts "Clock tree: [llength $::ntr_sram_clocks] SRAM clock pins held off the tree"
