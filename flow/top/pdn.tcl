# ----------------------------------------------------------------------------
# pdn.tcl: top-level power grid, M1 to M9
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/platform.tcl
source flow/procs.tcl
set_thread_count $thread_count

read_db $result_dir/2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps feed the spine cells. M7 runs over the whole die but
# the kernel channel, at half the pitch over the partitions (below), and
# reaches the partitions' M6 supply pins. M8 and M9 carry the bump supply.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach rail [list $rail_m1 $rail_m2] {
  lassign $rail layer width
  add_pdn_stripe -grid core -layer $layer -width $width -followpins
}
foreach strap [list $strap_m5 $strap_m6 $strap_m7 $strap_m8 $strap_m9] {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Partition supply pins are M6 straps. The partitions' own M7 straps replace
# the core's over them; the first strap's offset sets a VDD/VSS pair
# symmetric about the partition's centre line, so it holds for either
# orientation.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
lassign $partition_strap_m7 layer width spacing pitch
set partition_width [microns [[[ord::get_db] findMaster $partition_master] getWidth]]
set offset [expr {fmod($partition_width / 2.0 - ($width + $spacing) / 2.0, $pitch)}]
add_pdn_stripe -grid partitions -layer $layer -width $width -spacing $spacing -pitch $pitch \
  -offset $offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAM supply pins are M4 bars under the M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

# ----------------------------------------------------------------------------
# Kernel channel
# ----------------------------------------------------------------------------

# The core's M7 straps stop at the kernel channel over the macros' rows. The
# channel's vertical tracks carry the kernel rows and write data between the
# two macro rows, and its cells take supply from the M6 straps, which reach
# the M7 straps over the macros within 10 um. An obstruction holds the grid
# generator off the channel and is removed once the grid stands.
set block  [ord::get_db_block]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set channel_left   0
set channel_right  [[$block getDieArea] xMax]
set channel_bottom [[$block getDieArea] yMax]
set channel_top    0
foreach inst [instances_of_master $kernel_master] {
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  } else {
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
  set channel_bottom [expr {min($channel_bottom, [$box yMin])}]
  set channel_top    [expr {max($channel_top, [$box yMax])}]
}
set channel_keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  $channel_left $channel_bottom $channel_right $channel_top]

pdngen
odb::dbObstruction_destroy $channel_keepout

# ----------------------------------------------------------------------------
# Kernel channel track reserve
# ----------------------------------------------------------------------------

# A share of the signal tracks of M5 and M7 in the kernel channel is kept
# free of wires by routing obstructions, spread evenly across the channel.
# The router otherwise fills the channel to about 90% of its derated tracks
# at any width, with nets that could run over the macros, and a metal-only
# change through the channel then finds no track. The obstructions follow
# the grid: made before it, they held the grid generator off most of the
# channel's M5 straps, and the top's drop rose to 2.8%.
source flow/top/channel.tcl
lassign [kernel_channel_box] channel_x1 channel_y1 channel_x2 channel_y2

# The H-tree's vertical bar runs up the middle of the channel on M7 under its
# wide rule, which needs about five free tracks. With every fifth track
# reserved it found none and ran on M5 among the channel's signals (run
# record release-7), so no M7 track is reserved near the partitions' mean
# clock pin x, where the bar stands.
set clock_pin_xs [lmap inst [instances_of_master $partition_master] {
  lassign [[$inst findITerm $partition_clock_pin] getAvgXY] found x y
  set x
}]
set htree_x [expr {[tcl::mathop::+ {*}$clock_pin_xs] / double([llength $clock_pin_xs])}]
set corridor [expr {round($htree_corridor * [[ord::get_db_tech] getDbUnitsPerMicron])}]

set reserved 0
foreach layer_name $channel_reserve_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half  [expr {[$layer getWidth] / 2}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
        if {[$shape yMax] <= $channel_y1 || [$shape yMin] >= $channel_y2} continue
        lappend straps [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x <= $channel_x1 || $x >= $channel_x2} continue
    set covered 0
    foreach strap $straps {
      if {$x + $half > [lindex $strap 0] && $x - $half < [lindex $strap 1]} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    if {$layer_name eq $htree_bar_layer && abs($x - $htree_x) < $corridor} continue
    incr index
    if {int($index * $channel_reserve) == int(($index - 1) * $channel_reserve)} continue
    odb::dbObstruction_create $block $layer \
      [expr {$x - $half}] $channel_y1 [expr {$x + $half}] $channel_y2
    incr reserved
  }
}
puts "pdn: $reserved tracks reserved in the kernel channel"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/3_pdn.odb
