# ----------------------------------------------------------------------------
# floorplan.tcl: top-level outline, partitions, macros, pins and taps
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/platform.tcl
source flow/procs.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_verilog $netlist
link_design $design_name
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The spine is rounded to whole sites and the channel down to whole rows, so
# that the core is the die and the partitions stand in its corners.
set part_width  [master_width $partition_master]
set part_height [master_height $partition_master]
set spine       [snap_up $spine_width $site_width]
set channel     [snap_down $plain_channel $row_height]
set die_width   [expr {2 * $part_width + $spine}]
set die_height  [expr {2 * $part_height + $channel}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

set center_x [expr {$die_width / 2.0}]
set center_y [expr {$die_height / 2.0}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Partition n stands in column n mod 2 and row n / 2 of the corners. The west
# column is mirrored so that every partition's pin edge faces the spine.
set partitions [instances_of_master $partition_master]
set index 0
foreach inst $partitions {
  set column [expr {$index % 2}]
  set row    [expr {$index / 2}]
  set x [expr {$column ? $die_width - $part_width : 0.0}]
  set y [expr {$row ? $die_height - $part_height : 0.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $partition_orients $column]
  incr index
}

# No cells, taps included, in the plain channel between lower and upper partitions
foreach x [list 0.0 [expr {$die_width - $part_width}]] {
  cut_rows_over $x $part_height [expr {$x + $part_width}] [expr {$die_height - $part_height}]
}

# ----------------------------------------------------------------------------
# Kernel store
# ----------------------------------------------------------------------------

# Two columns of two around the die centre. The west column is mirrored so
# that both columns' pins face the channel between them.
set kernels       [instances_of_master $kernel_master]
set kernel_width  [master_width $kernel_master]
set kernel_height [master_height $kernel_master]
set index 0
foreach inst $kernels {
  set column [expr {$index / 2}]
  set row    [expr {$index % 2}]
  if {$column == 0} {
    set x [expr {$center_x - $kernel_channel / 2.0 - $kernel_width}]
  } else {
    set x [expr {$center_x + $kernel_channel / 2.0}]
  }
  if {$row == 0} {
    set y [expr {$center_y - $kernel_stack_gap / 2.0 - $kernel_height}]
  } else {
    set y [expr {$center_y + $kernel_stack_gap / 2.0}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $kernel_orients $column]
  incr index
}

# No rows on the pin side of each kernel macro, from the halo out to the strip
foreach inst $kernels {
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top    [microns [$box yMax]]
  if {[microns [$box xMax]] < $center_x} {
    set edge [microns [$box xMax]]
    cut_rows_over $edge $bottom [expr {$edge + $macro_halo_x + $kernel_pin_strip}] $top
  } else {
    set edge [microns [$box xMin]]
    cut_rows_over [expr {$edge - $macro_halo_x - $kernel_pin_strip}] $bottom $edge $top
  }
}

# ----------------------------------------------------------------------------
# Source FIFOs
# ----------------------------------------------------------------------------

# FIFO n stands beside partition n's spine edge, away from its pins' middle,
# with a channel to the partition edge for the port wires.
set fifos       [instances_of_master $fifo_master]
set fifo_width  [master_width $fifo_master]
set fifo_height [master_height $fifo_master]
set index 0
foreach inst $fifos {
  set column [expr {$index % 2}]
  set row    [expr {$index / 2}]
  if {$column == 0} {
    set x [expr {$part_width + $fifo_edge_gap}]
  } else {
    set x [expr {$die_width - $part_width - $fifo_edge_gap - $fifo_width}]
  }
  if {$row == 0} {
    set y $fifo_die_margin
  } else {
    set y [expr {$die_height - $fifo_die_margin - $fifo_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $fifo_orients $column]
  incr index
}

foreach inst [concat $partitions $kernels $fifos] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_pin_row bottom $pin_layer $pin_pitch $center_x [ordered_ports $south_pin_order] $clock_port
set north_pins [ordered_ports $north_pin_order]
place_pin_row top $pin_layer $pin_pitch $center_x $north_pins \
  [lindex $north_pins [expr {[llength $north_pins] / 2}]]
require_placed_pins

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_outline $report_dir/1_floorplan.rpt
write_db $result_dir/1_floorplan.odb
