# ----------------------------------------------------------------------------
# floorplan.tcl: partition outline, macros, pins and taps
# ----------------------------------------------------------------------------

source flow/part/settings.tcl
source flow/platform.tcl
source flow/procs.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_verilog $netlist
link_design $design_name
read_sdc $sdc_file

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is sized after scan insertion, so each flop counts at its scan twin,
# and for the cell area that the flow adds up to the clock tree.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [scan_twin_master [$inst getMaster]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen (specification, section 7), so the core is the die
# less its margins, and the netlist's estimated utilization is reported. The
# bank rows and the two table stacks between them set the least core height,
# with one pin track for the snap of the north row.
set bank_height  [master_height $bank_master]
set table_height [master_height $table_master]
set snap_margin  [microns [[[ord::get_db_tech] findLayer $macro_pin_layer] getPitch]]
set least_height [expr {2 * $bank_height + 2 * $table_height + $table_stack_gap \
                        + 2 * $table_clearance + $snap_margin}]

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {$core_height < $least_height} {
  error "floorplan: core height $core_height um under the least $least_height um"
}
set estimate [expr {($cell_area * $area_growth + $macro_area) / ($core_width * $core_height)}]
if {abs($estimate - $core_utilization) > 0.02} {
  error [format "floorplan: estimated utilization %.1f %% is not within 2 points of %.0f %%" \
    [expr {100.0 * $estimate}] [expr {100.0 * $core_utilization}]]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core    [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Tile banks
# ----------------------------------------------------------------------------

# Each bank faces west into its own pin channel, so the columns split the core
# width evenly and every channel is one column less one bank wide.
set banks        [instances_of_master $bank_master]
set bank_width   [master_width $bank_master]
set column_pitch [expr {($core_ux - $core_lx) / $bank_columns}]
set channel      [expr {$column_pitch - $bank_width}]
if {[llength $banks] != 2 * $bank_columns} {
  error "floorplan: [llength $banks] $bank_master instances, the plan has [expr {2 * $bank_columns}]"
}

set column 0
foreach inst [lrange $banks 0 [expr {$bank_columns - 1}]] {
  set x [expr {$core_lx + $channel + $column * $column_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $bank_orient
  incr column
}

# The north row is pulled down onto the pin layer's track grid, which the
# macro placement snaps to, so that it stays inside the core.
set north_y [snap_down [expr {$core_uy - $bank_height}] [track_pitch $macro_pin_layer y]]
set column 0
foreach inst [lrange $banks $bank_columns end] {
  set x [expr {$core_lx + $channel + $column * $column_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $bank_orient
  incr column
}

# ----------------------------------------------------------------------------
# Transfer tables
# ----------------------------------------------------------------------------

# Two stacks at mid-height under the two east bank columns, so the channel
# between the stacks continues the channel of the easternmost bank.
set tables       [instances_of_master $table_master]
if {[llength $tables] != 4} {
  error "floorplan: [llength $tables] $table_master instances, the plan has 4"
}
set middle       [expr {($core_ly + $core_uy) / 2.0}]
set stack_y      [list [expr {$middle - $table_stack_gap / 2.0 - $table_height}] \
                       [expr {$middle + $table_stack_gap / 2.0}]]

set band [expr {$north_y - $core_ly - $bank_height - 2 * $table_clearance}]
if {2 * $table_height + $table_stack_gap > $band} {
  error [format "floorplan: table stacks need %.2f um between the bank rows, which leave %.2f um" \
    [expr {2 * $table_height + $table_stack_gap}] $band]
}

set index 0
foreach inst $tables {
  set column [expr {$bank_columns - 2 + $index / 2}]
  set x [expr {$core_lx + $channel + $column * $column_pitch}]
  set y [lindex $stack_y [expr {$index % 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $table_orient
  incr index
}

# ----------------------------------------------------------------------------
# Pin edge clear of tracks
# ----------------------------------------------------------------------------

# A macro pin is a 24 nm stub at the west edge, 24 nm from the macro's M4
# supply bars. Where an M3 or M5 track crosses the stub, the router drops a
# via onto it that breaks end-of-line spacing to the bars, so each macro
# moves by the least step inside the core that leaves its pin column between
# tracks.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [concat $banks $tables] {
  set box [$inst getBBox]
  lassign [$inst getOrigin] origin_x origin_y
  set shift {}
  for {set step 0} {$step <= 144 && $shift eq {}} {incr step} {
    foreach offset [list $step [expr {-$step}]] {
      set low  [expr {[microns [$box xMin]] + $offset * 0.001}]
      set high [expr {$low + $macro_pin_depth}]
      if {$low < $core_lx || [microns [$box xMax]] + $offset * 0.001 > $core_ux + 1e-6} continue
      if {[track_within M3 x $low $high] || [track_within M5 x $low $high]} continue
      set shift $offset
      break
    }
  }
  if {$shift eq {}} {
    error "floorplan: no place near [$inst getName] leaves its pins between tracks"
  }
  $inst setPlacementStatus PLACED
  $inst setOrigin [expr {$origin_x + round($shift * 0.001 * $dbu)}] $origin_y
}

foreach inst [concat $banks $tables] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pins [ordered_ports $pin_order]
set center_ports [lsearch -all -inline -glob $pins $pin_center_group]
set split [lsearch -exact $pins [lindex $center_ports [expr {[llength $center_ports] / 2}]]]
set pins [linsert $pins $split $clock_port]
place_pin_row left $pin_layer $pin_pitch [expr {$die_height / 2.0}] $pins $clock_port
require_placed_pins

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

# The rows stop short of each macro's pin edge, so that the wires that turn
# into the pins find free tracks beside the busiest macros.
foreach inst [concat $banks $tables] {
  set box [$inst getBBox]
  set east [expr {[microns [$box xMin]] - $macro_halo_x}]
  cut_rows_over [expr {$east - $pin_access_width}] [expr {[microns [$box yMin]] - $macro_halo_y}] \
    $east [expr {[microns [$box yMax]] + $macro_halo_y}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_outline $report_dir/1_floorplan.rpt
set out [open $report_dir/1_floorplan.rpt a]
puts $out [format "estimate       %.1f um2 of cells with scan flops, %.1f um2 of macros, %.1f %% at the tree stage" \
  $cell_area $macro_area [expr {100.0 * $estimate}]]
close $out
write_db $result_dir/1_floorplan.odb
