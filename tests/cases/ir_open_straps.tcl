# Bad case for the IR-drop check: the placed partition with every via array
# between its VDD straps on M5 and M6 taken out, so that the rails and the M5
# straps hang from nothing
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            continue
        }
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match -nocase "*5_6*" [$via getName]]} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "Case: $removed VDD vias between M5 and M6 removed"
write_db $::env(CASE_OUT)
