# Global routing with congestion left to the detailed router
# The first global_route call is allowed its overflow. The flow's later
# incremental calls stop on that same overflow (GRT-0116), and once allowed
# they leave no routes for parasitics (EST-0005), so they are skipped: with
# repair skipped and no power recovery they have nothing to route.
if {[info commands ::ntr_global_route] eq ""} {
    rename ::global_route ::ntr_global_route
    proc ::global_route {args} {
        if {"-start_incremental" in $args || "-end_incremental" in $args} {
            puts "Top: global_route $args skipped"
            return
        }
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [uplevel 1 [list ::ntr_global_route {*}$args]]
    }
}

# Less of M2 and M3 for global routes, so that long nets climb (the platform
# keeps 0.25 on every layer). M2 at 0.45 left 123 wires of overflow, signal
# nets alone on the placed top, where the exit broadcast and the issue merge's
# chains pass partition 2's north-west corner; at 0.30 it left 65.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.35

# Clock nets on M6 and M7, whose wires the tree's estimate takes (M6): routed
# as signals, the trunk's branches spread the partitions' pins from 18 ps
# apart after the tree to 98 ps at global routing, and 104 ps with clock nets
# on M4 to M7, where the horizontal spine took M4.
set_routing_layers -signal M2-M7 -clock M6-M7
