# ----------------------------------------------------------------------------
# route_capacity.tcl: global routing capacity of the top level
# ----------------------------------------------------------------------------

# Every kernel macro pin leaves on its own M4 track into the channel between
# the kernel columns. The region adjustment below was meant to keep the
# channel's full capacity on M2 to M5, but the router's region adjustment
# takes capacity away even at a share of 0: with it, the derated resources
# of M2 to M5 are about 0.3% lower, and the overflow at the channel's mouths
# comes with it (run record route-5, section 2.3).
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
