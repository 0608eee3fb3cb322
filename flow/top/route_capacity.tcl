# ----------------------------------------------------------------------------
# route_capacity.tcl: global routing capacity of the top level
# ----------------------------------------------------------------------------

# Every kernel macro pin leaves on its own M4 track into the channel between
# the kernel columns, so the channel keeps its full capacity on M2 to M5.
set_global_routing_layer_adjustment $route_lower_layers $route_adjustment_low
set_global_routing_layer_adjustment $route_upper_layers $route_adjustment_up
set die_middle [expr {[microns [[[ord::get_db_block] getDieArea] xMax]] / 2.0}]
set channel_left   0.0
set channel_right  1e9
set channel_bottom 1e9
set channel_top    0.0
foreach inst [instances_of_master $kernel_master] {
  set box [$inst getBBox]
  if {[microns [$box xMax]] < $die_middle} {
    set channel_left [expr {max($channel_left, [microns [$box xMax]])}]
  } else {
    set channel_right [expr {min($channel_right, [microns [$box xMin]])}]
  }
  set channel_bottom [expr {min($channel_bottom, [microns [$box yMin]])}]
  set channel_top    [expr {max($channel_top, [microns [$box yMax]])}]
}
foreach layer $channel_layers {
  set_global_routing_region_adjustment \
    [list [expr {$channel_left - $channel_reach}] $channel_bottom \
          [expr {$channel_right + $channel_reach}] $channel_top] \
    -layer $layer -adjustment $channel_adjustment
}
