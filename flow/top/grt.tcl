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
global_route -congestion_report_file $report_dir/6_1_grt_congestion.rpt -allow_congestion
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
