# ----------------------------------------------------------------------------
# shift_hold.tcl: hold repair in scan shift mode
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/procs.tcl
source flow/top/channel.tcl
source flow/top/clock_procs.tcl
set_thread_count $thread_count

# The functional constraints false-path hold from the reset pins, which shift
# mode times as plain inputs, so shift mode gets a session of its own.
read_db $result_dir/6_1_grt.odb
set ::clock_tree_built 1
read_sdc -mode shift $shift_sdc_file
pad_kernel_cells
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_signal_layers -clock $htree_layers
source flow/top/route_capacity.tcl

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

global_route -allow_congestion
estimate_parasitics -global_routing
read_sdc -mode shift $shift_sdc_file
set_propagated_clock [all_clocks]
set area_before [cell_area]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
puts [format "shift: hold repair added %.1f um2" [expr {[cell_area] - $area_before}]]
report_stage_timing $report_dir/6_2_shift_timing.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/6_2_shift.odb
