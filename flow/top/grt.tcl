# ----------------------------------------------------------------------------
# grt.tcl: top-level global route and timing repair on its wires
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/procs.tcl
source flow/top/clock_procs.tcl
source flow/top/channel.tcl
set_thread_count $thread_count

read_db $result_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
pad_kernel_cells
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_signal_layers -clock $htree_layers

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------

source flow/top/route_capacity.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/6_1_grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find when they are read, so they are read again on
# the routed estimates: chosen before any parasitics, that register stood at
# 631 ps against a mean near 460, and the scan inputs of the upper
# partitions missed by 68 ps.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
partition_timing
report_stage_timing $report_dir/6_1_grt_before_repair.rpt model_partitions

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

model_partitions slow
repair_timing -setup -setup_margin $setup_margin
set area_setup [cell_area]
model_partitions fast
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $area_setup}]
detailed_placement
check_placement -verbose
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
# The route after repair is not timing-driven. Timing-driven, it kept the
# kernel's rebuffered nets on their straight paths up the kernel
# channel and left a gcell edge a track over derated capacity there (run
# record fixes-1). The route stage routes again with timing for its wires.
global_route -congestion_report_file $report_dir/6_1_grt_congestion.rpt -allow_congestion -critical_nets_percentage 0
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
set overflow_edges [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
if {$overflow_edges > 0} {
  error "global route after repair: $overflow_edges gcell edges over derated capacity"
}
estimate_parasitics -global_routing
puts [format "grt: hold repair added %.1f um2" $hold_area]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

global_connect
report_stage_timing $report_dir/6_1_grt_timing.rpt model_partitions
set out [open $report_dir/6_1_grt_timing.rpt a]
puts $out [format "hold repair area at this stage %.1f um2" $hold_area]
close $out
report_outline $report_dir/6_1_grt_outline.rpt
report_kernel_channel $report_dir/6_1_grt_channel.rpt $channel_use_limit

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/6_1_grt.odb
