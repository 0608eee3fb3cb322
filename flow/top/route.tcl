# ----------------------------------------------------------------------------
# route.tcl: top-level detailed route
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/procs.tcl
source flow/top/clock_procs.tcl
source flow/top/channel.tcl
set_thread_count $thread_count

read_db $result_dir/6_2_shift.odb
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
# Guides
# ----------------------------------------------------------------------------

# The guides are made again from the saved placement with the same capacities.
# The database keeps the congestion markers of earlier stages' global routes,
# which the report would repeat, so they are removed first; the router writes
# no report without congestion. Any gcell edge over its derated capacity
# stops the stage ahead of the detailed route.
source flow/top/route_capacity.tcl
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set congestion_report $report_dir/6_route_congestion.rpt
file delete -force $congestion_report $report_dir/6_route_repair_congestion.rpt
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set markers [$block findMarkerCategory "Global route"]
set overflow_edges [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
if {$overflow_edges > 0} {
  error "global route: $overflow_edges gcell edges over derated capacity ahead of detailed routing"
}
set out [open $congestion_report w]
puts $out "0 gcell edges over derated capacity"
close $out
report_kernel_channel $report_dir/6_route_channel.rpt $channel_use_limit

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/6_route_markers.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The routed wires through the kernel channel are longer than the global
# routes foretold, so setup and hold are repaired once more on extracted
# parasitics, and the changed nets are routed again.
extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
partition_timing
report_stage_timing $report_dir/6_route_before_repair.rpt model_partitions
global_route -start_incremental
model_partitions slow
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
set area_setup [cell_area]
model_partitions fast
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
puts [format "route: hold repair added %.1f um2" [expr {[cell_area] - $area_setup}]]
model_partitions slow
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/6_route_repair_congestion.rpt
detailed_route -output_drc $report_dir/6_route_markers.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_route_result $report_dir/6_route_markers.rpt $report_dir/6_route_drc.rpt
write_db $result_dir/6_route.odb
