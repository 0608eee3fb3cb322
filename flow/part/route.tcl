# ----------------------------------------------------------------------------
# route.tcl: partition global and detailed routing, fill
# ----------------------------------------------------------------------------

source flow/part/settings.tcl
set timing_corners $repair_corners
source flow/platform.tcl
source flow/procs.tcl
set_thread_count $thread_count

read_db $result_dir/5_cts.odb
set clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion an overflow stops the stage here, ahead of the
# detailed route.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/6_route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $report_dir/6_global_route_timing $repair_corners

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Hold buffers can land on nets with a large load (an SRAM's write mask), so
# slew and capacitance are repaired after them.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_timing $report_dir/6_global_route_repaired_timing $repair_corners

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $report_dir/6_route_markers.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Extracted wires are longer than the global routes foretold on some nets into
# the SRAM pins, so slew, setup and hold are repaired once more, and the
# changed nets are routed again.
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $result_dir/6_route_first.spef
foreach scene $repair_corners {
  read_spef -corner $scene $result_dir/6_route_first.spef
}
report_corner_timing $report_dir/6_route_first_timing $repair_corners
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/6_route_congestion_eco.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $report_dir/6_route_markers.rpt -verbose 1

# The kit has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $report_dir/6_route_antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The database and DEF are written first, because extraction drops the
# router's patches.
write_db $result_dir/6_route.odb
write_def $result_dir/6_route.def
write_verilog $result_dir/6_route.v

extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $result_dir/6_route.spef
foreach scene $repair_corners {
  read_spef -corner $scene $result_dir/6_route.spef
}
report_corner_timing $report_dir/6_route_timing $repair_corners
report_placement $report_dir/6_route_timing.rpt
report_route_result $report_dir/6_route_markers.rpt $report_dir/6_route_drc.rpt
report_clock_tree $report_dir/6_route_insertion.rpt $repair_corners
report_outline $report_dir/6_route_outline.rpt
with_output_to_variable checks { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set out [open $report_dir/6_route_outline.rpt a]
puts $out $checks
close $out
