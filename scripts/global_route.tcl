# Global route of a placed level, to judge congestion before the clock tree: the
# platform's 0.25 derate on every routing layer, no clock nets yet.
read_db $::env(ROUTE_DB)
set top_layer $::env(ROUTE_TOP_LAYER)
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -congestion_report_file $::env(ROUTE_REPORT) -allow_congestion -verbose
