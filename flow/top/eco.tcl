# ----------------------------------------------------------------------------
# eco.tcl: top-level timing ECO rounds on the routed database
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/procs.tcl
source flow/top/clock_procs.tcl
source flow/top/channel.tcl
set_thread_count $thread_count

read_db $result_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
pad_kernel_cells
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_signal_layers -clock $htree_layers
source flow/top/route_capacity.tcl
unset_dont_use [get_lib_cells $hold_cells]

# Each incremental global route below starts from no congestion markers and
# must end with none, as the route stage's does, before its detailed route.
proc clear_route_markers {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
}

proc check_route_overflow {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  set edges [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
  if {$edges > 0} {
    error "incremental global route: $edges gcell edges over derated capacity ahead of detailed routing"
  }
}

file delete -force $report_dir/6_3_eco_congestion.rpt {*}[glob -nocomplain $report_dir/6_3_eco_channel_*.rpt]

# ----------------------------------------------------------------------------
# Clock gate feeds
# ----------------------------------------------------------------------------

# The clock tree stage feeds each clock gate from its nearest tap. A gate
# that the later repairs left in the other row of the die from its tap is fed
# here from that row's tap on the same side, and every tree on a changed tap
# is brought back to the target by delay buffers at the end of its chain, as
# at the clock tree stage. The output CORDIC's gate was moved here in release
# 1.2, when the clock tree stage kept the placer's tap (run record clock-1).
estimate_parasitics -placement
partition_timing
set local_taps [local_tap_nets]
set view_dir [dict get $block_views $partition_master]
set target [expr {[mean_arrival $partition_taps slow] + \
  [view_insertion $view_dir/${partition_master}_slow.lib $partition_clock_pin]}]

clear_route_markers
global_route -start_incremental
set changed_taps {}
foreach tap $local_taps {
  foreach gate [dict get [tree_loads $tap] gates] {
    set clock_pin [$gate findITerm CLK]
    set feed [row_tap $gate $tap]
    if {$feed eq $tap} continue
    $clock_pin disconnect
    $clock_pin connect $feed
    lappend changed_taps $tap $feed
    puts [format "eco: gate %-40s fed from %s" [$gate getName] [$feed getName]]
  }
}

set feed_cells {}
foreach tap [lsort -unique $changed_taps] {
  set roots [list $tap [$tap getName]]
  foreach gate [dict get [tree_loads $tap] gates] {
    lappend roots [gated_net $gate] [string map {. _ \\ {} [ _ ] _} [$gate getName]]
  }
  foreach {root base} $roots {
    set registers [dict get [tree_loads $root] registers]
    if {![llength $registers]} continue
    set end [chain_end $root {ICG* *_clock}]
    set loads [lmap iterm [$end getITerms] {
      if {[$iterm isOutputSignal] || [keep_load [$iterm getInst] {ICG* *_clock}]} continue
      [$iterm getInst] getName
    }]
    unset_dont_touch $loads
    lassign [build_delay_chain $end ${base}_feed [list mean_arrival $registers slow] \
               $target $insertion_tolerance {ICG* *_clock}] end cells arrival
    set_dont_touch $loads
    set feed_cells [concat $feed_cells $cells]
    puts [format "eco: %-44s %4d registers, %d delay stages added, mean arrival %.1f ps" \
      $base [llength $registers] [llength $cells] $arrival]
  }
}
if {[llength $feed_cells]} {
  set_dont_touch $feed_cells
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/6_3_eco_congestion.rpt
check_route_overflow
report_kernel_channel $report_dir/6_3_eco_channel_gates.rpt $channel_use_limit
if {[llength $changed_taps]} {
  detailed_route -output_drc $report_dir/6_route_markers.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
}


# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find when they are read. Each round reads them again
# on its extracted wires, as sign-off does: chosen on the placement's
# estimates, that register stood 100 ps late once extracted, and the rounds
# met two input paths that the final report missed by 13 ps.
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
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  partition_timing
  lassign [worst_slacks] setup hold electrical
  puts $out [format "%5d  %10.1f  %9.1f  %17d" $round $setup $hold $electrical]
  flush $out
  if {$setup >= $eco_setup_target && $hold >= 0.0 && $electrical == 0} {
    break
  }
  clear_route_markers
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
  check_route_overflow
  report_kernel_channel $report_dir/6_3_eco_channel_round$round.rpt $channel_use_limit
  detailed_route -output_drc $report_dir/6_route_markers.rpt -bottom_routing_layer $route_bottom_layer \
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

# This stage routes again into the route stage's marker file, so the summary
# is written afresh here.
report_route_result $report_dir/6_route_markers.rpt $report_dir/6_route_drc.rpt
write_db $result_dir/6_3_eco.odb
