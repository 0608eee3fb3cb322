# ----------------------------------------------------------------------------
# final.tcl: fill, final views and extracted timing of the top level
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/procs.tcl
source flow/top/clock_procs.tcl
set_thread_count $thread_count

read_db $result_dir/6_3_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog $result_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
write_spef $result_dir/6_final.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
partition_timing
report_stage_timing $report_dir/6_final_timing.rpt model_partitions

set taps [local_tap_nets]
set gates {}
foreach tap $taps {
  set gates [concat $gates [dict get [tree_loads $tap] gates]]
}
set sram_clocks {}
foreach master $macro_masters {
  foreach inst [instances_of_master $master] {
    dict set sram_clocks [$inst getName] [list [$inst findITerm clk]]
  }
}
if {$placed_view} {
  set target [dict get $partition_model slow]
} else {
  set view_dir [dict get $block_views $partition_master]
  set target [expr {[mean_arrival $partition_taps slow] + \
    [view_insertion $view_dir/${partition_master}_slow.lib $partition_clock_pin]}]
}
report_clock_tree $report_dir/6_final_tree.rpt $partition_taps $taps $gates $sram_clocks $target \
  model_partitions
if {$placed_view} {
  unset_clock_latency [get_pins [lmap iterm $partition_taps { iterm_name $iterm }]]
  report_tap_arrivals [lmap iterm $partition_taps { [htree_end_of $iterm] findITerm A }] \
    $report_dir/6_final_taps.rpt $tap_spread_limit
} else {
  report_tap_arrivals $partition_taps $report_dir/6_final_taps.rpt $tap_spread_limit
}
report_outline $report_dir/6_final_outline.rpt
report_htree_layers $report_dir/6_final_htree_layers.rpt $result_dir/6_final.def \
  {htree_trunk htree_bar htree_lower_bar htree_upper_bar}
