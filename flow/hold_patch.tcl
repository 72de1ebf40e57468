# Hold misses that repair_timing leaves
#
# repair_timing -hold stops on some endpoints (RSZ-0064) with setup slack to
# spare: at the top, scan inputs whose chain neighbour sits on a leaf 130 ps
# earlier. Each gets a delay cell in front of its pin, sized by its miss, as
# long as the endpoint's setup slack covers the delay twice over.

proc ntr_hold_patch {rounds {below -0.5} {margin 5.0}} {
    set block [ord::get_db_block]
    set cells {
        HB4xp67_ASAP7_75t_R 40.0
        HB3xp67_ASAP7_75t_R 30.0
        HB2xp67_ASAP7_75t_R 20.0
        HB1xp67_ASAP7_75t_R 12.0
        BUFx2_ASAP7_75t_R 0.0
    }
    set count 0
    set refused 0
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -slack_max $below -group_path_count 2000 \
            -endpoint_path_count 1]
        if {![llength $paths]} {
            break
        }
        set refused 0
        set misses {}
        foreach path $paths {
            lappend misses [get_property $path endpoint] [get_property $path slack]
        }
        foreach {pin slack} $misses {
            if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} {
                incr refused
                continue
            }
            set need [expr {$margin - $slack}]
            set cell ""
            foreach {name delay} $cells {
                if {$delay <= $need} {
                    set cell $name
                    break
                }
            }
            if {$cell eq ""} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {![string is double -strict $setup] || $setup < 2.0 * $need + 50.0} {
                incr refused
                continue
            }
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [ntr_um $block $x] [ntr_um $block $y]] \
                -buffer_name hold_patch_$count -net_name hold_patch_net_$count
            incr count
        }
        estimate_parasitics -placement
        puts "Hold patch: round $round, [llength $paths] endpoints, $count cells so far, $refused refused"
    }
    return $count
}
