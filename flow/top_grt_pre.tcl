# Global routing with congestion left to the detailed router
# The flow calls global_route again for incremental repairs and power
# recovery without GLOBAL_ROUTE_ARGS, and each of those calls stops on the
# overflow that the first one was allowed (GRT-0116), so every call is
# given -allow_congestion here.
if {[info commands ::ntr_global_route] eq ""} {
    rename ::global_route ::ntr_global_route
    proc ::global_route {args} {
        if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [uplevel 1 [list ::ntr_global_route {*}$args]]
    }
}
