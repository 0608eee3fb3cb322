# ----------------------------------------------------------------------------
# route_capacity.tcl: global routing capacity of the top level
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $route_lower_layers $route_adjustment_low
set_global_routing_layer_adjustment $route_upper_layers $route_adjustment_up

# The kernel channel keeps the layer shares above. A region adjustment here
# lowered the channel's capacity even at a share of 0 (run record route-5).
