# ----------------------------------------------------------------------------
# eco.tcl: top-level timing ECO rounds on the routed database
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/procs.tcl
source flow/top/clock_procs.tcl
set_thread_count $thread_count

read_db $result_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_signal_layers -clock $htree_layers
source flow/top/route_capacity.tcl
unset_dont_use [get_lib_cells $hold_cells]

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each repair reroutes the nets that it changed, and the rerouted wires can
# come out longer than their estimate, so a round extracts afresh, repairs
# what is left and routes the changed nets again. The rounds stop once hold
# is met at both corners, setup has eco_setup_target in hand and no slew or
# capacitance limit is broken. The target keeps room for sign-off's own
# extraction and for the flat timing across both levels.
# Slew is repaired again after the timing repair, which can resize a driver
# of a long net down (a NAND2x1 on a 100 um reset net read 0.52 ns).
proc worst_slacks {} {
  model_partitions slow
  set setup [sta::worst_slack_cmd max]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  model_partitions fast
  set hold [sta::worst_slack_cmd min]
  return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}] $electrical]
}

set out [open $report_dir/6_3_eco.rpt w]
puts $out "round  setup (ps)  hold (ps)  slew and cap pins"
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
  partition_timing
  lassign [worst_slacks] setup hold electrical
  puts $out [format "%5d  %10.1f  %9.1f  %17d" $round $setup $hold $electrical]
  flush $out
  if {$setup >= $eco_setup_target && $hold >= 0.0 && $electrical == 0} {
    break
  }
  global_route -start_incremental
  model_partitions slow
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  model_partitions fast
  repair_timing -hold -hold_margin $hold_margin
  model_partitions slow
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/6_3_eco_congestion.rpt
  detailed_route -output_drc $report_dir/6_route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
}
if {$round > $eco_rounds} {
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
  partition_timing
  lassign [worst_slacks] setup hold electrical
  puts $out [format "%5s  %10.1f  %9.1f  %17d" last $setup $hold $electrical]
}
close $out

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/6_3_eco.odb
