# ----------------------------------------------------------------------------
# place.tcl: top-level timing-driven placement and design repair
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/platform.tcl
source flow/procs.tcl
source flow/top/channel.tcl
set_thread_count $thread_count

read_db $result_dir/3_pdn.odb
read_sdc $sdc_file
pad_kernel_cells
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer. The test pins are constant in
# functional mode, so their case analysis is lifted here and for their repair
# below, and the constraints set it again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# ----------------------------------------------------------------------------
# Kernel store gap
# ----------------------------------------------------------------------------

# The gap between the stacked kernel macros is a routing path from the
# channel to the partitions' pins. Cells that the placer put there congested
# it, so a soft blockage keeps them out.
set block [ord::get_db_block]
set kernel_boxes {}
foreach inst [instances_of_master $kernel_master] {
  set box [$inst getBBox]
  lappend kernel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set west   [tcl::mathfunc::min {*}[lmap box $kernel_boxes {lindex $box 0}]]
set east   [tcl::mathfunc::max {*}[lmap box $kernel_boxes {lindex $box 2}]]
set bottom [tcl::mathfunc::min {*}[lmap box $kernel_boxes {lindex $box 1}]]
set top    [tcl::mathfunc::max {*}[lmap box $kernel_boxes {lindex $box 3}]]
set gap_low  $top
set gap_high $bottom
foreach box $kernel_boxes {
  if {[lindex $box 3] < ($bottom + $top) / 2} {
    set gap_low [expr {min($gap_low, [lindex $box 3])}]
  } else {
    set gap_high [expr {max($gap_high, [lindex $box 1])}]
  }
}
[odb::dbBlockage_create $block $west $gap_low $east $gap_high] setSoft

# ----------------------------------------------------------------------------
# Source FIFO regions
# ----------------------------------------------------------------------------

# Each FIFO's logic stays beside its macro, between the macro and its
# partition and a strip on the macro's pin side. Left free, the placer drew
# half of an upper FIFO's staging registers 100 um down towards the source
# distributor, and its macro's clock then hung on a lower tap. A region is
# closed to every other cell, so it is kept this small.
foreach macro [instances_of_master $fifo_master] {
  set box [$macro getBBox]
  set prefix [lindex [split [$macro getName] .] 0]
  set strip [expr {round($fifo_logic_strip * [$block getDbUnitsPerMicron])}]
  set gap   [expr {round($fifo_edge_gap * [$block getDbUnitsPerMicron])}]
  if {[$macro getOrient] eq "MY"} {
    set x1 [expr {[$box xMin] - $gap}]
    set x2 [expr {[$box xMax] + $strip}]
  } else {
    set x1 [expr {[$box xMin] - $strip}]
    set x2 [expr {[$box xMax] + $gap}]
  }
  set region [odb::dbRegion_create $block ${prefix}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 [$box yMin] $x2 [$box yMax]
  set group [odb::dbGroup_create $region ${prefix}_group]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![string match "${prefix}.*" [$inst getName]]} continue
    $group addInst $inst
    incr members
  }
  puts [format "place: region of %s holds %d cells" $prefix $members]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $placement_seed
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

# The scan enable and the reset reach every flop, so this also builds their buffer trees.
repair_design

read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_placement $report_dir/4_place_design_timing.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The report above gives the netlist's own placed timing. This repair shows
# what sizing and buffering recover ahead of the clock tree.
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_placement $report_dir/4_place_timing.rpt
report_outline $report_dir/4_place_outline.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/4_place.odb
write_def $result_dir/4_place.def
write_verilog $result_dir/4_place.v

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A trial global route after the database is written, for its overflow only
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/4_place_congestion.rpt
