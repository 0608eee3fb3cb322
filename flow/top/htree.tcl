# ----------------------------------------------------------------------------
# htree.tcl: clock H-tree from the clock pin to the partitions
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/procs.tcl
source flow/top/clock_procs.tcl
set_thread_count $thread_count

read_db $result_dir/4_1_spares.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set clock_bterm [$block findBTerm $clock_port]
set clock_net   [$clock_bterm getNet]
set pin_box     [$clock_bterm getBBox]
set root_x      [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# Partition clock pins by row (lower, upper) and column (west, east)
set partition_pins {}
foreach inst [instances_of_master $partition_master] {
  set iterm [$inst findITerm $partition_clock_pin]
  lassign [$iterm getAvgXY] found x y
  lappend partition_pins [list [$inst getName] [microns $x] [microns $y] $iterm]
}
if {[llength $partition_pins] != 4} {
  error "htree: expected four partition clock pins, found [llength $partition_pins]"
}
set by_height [lsort -real -index 2 $partition_pins]
set lower [lsort -real -index 1 [lrange $by_height 0 1]]
set upper [lsort -real -index 1 [lrange $by_height 2 3]]

set center_x [expr {([lindex $lower 0 1] + [lindex $lower 1 1] + [lindex $upper 0 1] + [lindex $upper 1 1]) / 4.0}]
set lower_y  [expr {([lindex $lower 0 2] + [lindex $lower 1 2]) / 2.0}]
set upper_y  [expr {([lindex $upper 0 2] + [lindex $upper 1 2]) / 2.0}]
set center_y [expr {($lower_y + $upper_y) / 2.0}]
puts [format "htree: clock pin x %.3f, centre (%.3f %.3f), bars at y %.3f and %.3f" \
  $root_x $center_x $center_y $lower_y $upper_y]
foreach pin [concat $lower $upper] {
  lassign $pin name x y
  puts [format "htree: partition pin %-8s (%.3f %.3f)" $name $x $y]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every load of the clock port leaves it. The partitions go to the bar ends,
# the top's own sinks to the tap of their quadrant.
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk and H bar
# ----------------------------------------------------------------------------

# Root at the clock pin, centre buffer at the H centre driving the vertical
# bar, one buffer at each bar end driving its horizontal bar.
set root   [place_tree_buffer htree_root   $htree_buffer $root_x   [expr {2 * $row_height}]]
set centre [place_tree_buffer htree_centre $htree_buffer $center_x $center_y]
set low    [place_tree_buffer htree_lower  $htree_buffer $center_x $lower_y]
set high   [place_tree_buffer htree_upper  $htree_buffer $center_x $upper_y]

connect_tree $clock_net           $root   A
set trunk     [tree_net htree_trunk $root]
connect_tree $trunk               $centre A
set bar       [tree_net htree_bar $centre]
connect_tree $bar                 $low    A
connect_tree $bar                 $high   A
set lower_bar [tree_net htree_lower_bar $low]
set upper_bar [tree_net htree_upper_bar $high]

# ----------------------------------------------------------------------------
# Bar ends
# ----------------------------------------------------------------------------

# One end buffer beside each partition pin, mirrored between the columns, so
# that the four taps see the same wire and load.
set end_width [master_width $htree_end_buffer]
set end_gap   [expr {$macro_halo_x + 0.5}]
foreach pins [list $lower $upper] bar_net [list $lower_bar $upper_bar] {
  foreach pin $pins side {west east} {
    lassign $pin name x y iterm
    if {$side eq "west"} {
      set end_x [expr {$x + $end_gap + $end_width / 2.0}]
    } else {
      set end_x [expr {$x - $end_gap - $end_width / 2.0}]
    }
    set end [place_tree_buffer htree_end_$name $htree_end_buffer $end_x $y]
    connect_tree $bar_net $end A
    set tap [tree_net htree_tap_$name $end]
    $iterm connect $tap
  }
}

# ----------------------------------------------------------------------------
# Taps for the top's own sinks
# ----------------------------------------------------------------------------

# Two taps on each horizontal bar, one each side of its centre buffer, keep the
# bar's load symmetric. The local trees are built below them.
set tap_offset [expr {2.0 * [master_width $tap_buffer]}]
set local_taps {}
foreach bar_net [list $lower_bar $upper_bar] y [list $lower_y $upper_y] row {lower upper} {
  foreach side {west east} sign {-1 1} {
    set name  local_${row}_$side
    set inst  [place_tree_buffer htree_$name $tap_buffer [expr {$center_x + $sign * $tap_offset}] \
                 [expr {$y + $row_height}]]
    connect_tree $bar_net $inst A
    dict set local_taps $row $side [tree_net clock_$name $inst]
  }
}

set counts {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $partition_master} continue
  lassign [$iterm getAvgXY] found x y
  set row  [expr {[microns $y] < $center_y ? "lower" : "upper"}]
  set side [expr {[microns $x] < $center_x ? "west" : "east"}]
  $iterm connect [dict get $local_taps $row $side]
  dict incr counts "$row $side"
}
dict for {quadrant count} $counts {
  puts "htree: local tap $quadrant takes $count sinks"
}

# ----------------------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------------------

create_ndr -name $htree_ndr -width [list $htree_ndr_layers $htree_ndr_width] \
  -spacing [list $htree_ndr_layers $htree_ndr_spacing]
foreach net [list $trunk $bar $lower_bar $upper_bar] {
  assign_ndr -ndr $htree_ndr -net [$net getName]
}
set_routing_layers -signal $signal_layers -clock $htree_layers

set tree_names [lmap net [list $trunk $bar $lower_bar $upper_bar] { $net getName }]
set_net_routing -layers $htree_layers $tree_names

# ----------------------------------------------------------------------------
# Tree routes
# ----------------------------------------------------------------------------

# The tree's nets are routed here alone, with every other net held as
# special, so that the trunk and the bar take M7 up the kernel channel. The
# routers of the later stages keep these wires and route the rest around
# them. Routed together with the channel's signals, the bar ran on M5 for
# 100 um or more, where sign-off read its upper half 18 ps slower than its
# lower half (run record clock-2). The M1 pin access of this route can
# conflict with pins of the held nets; the route stage mends it.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $tree_names} continue
  $net setSpecial
  lappend held $net
}
global_route -allow_congestion
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
foreach net $held {
  $net clearSpecial
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# The tree's buffers are FIRM, so the cells around them make room.
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Tap arrivals
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_pins [lmap pin [concat $lower $upper] { lindex $pin 3 }]
report_tap_arrivals $tap_pins $report_dir/5_1_htree.rpt $tap_spread_limit

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/5_1_htree.odb
