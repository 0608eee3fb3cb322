# ----------------------------------------------------------------------------
# place.tcl: partition timing-driven placement and design repair
# ----------------------------------------------------------------------------

source flow/part/settings.tcl
source flow/platform.tcl
source flow/procs.tcl
set_thread_count $thread_count

read_db $result_dir/3_pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer rather than logic, as the electrical
# sign-off asks. The clock is left to the tree, and the test ports, which the
# functional constraints hold constant, keep the buffers of their own trees.
buffer_ports -inputs -outputs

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
