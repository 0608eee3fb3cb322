# ----------------------------------------------------------------------------
# cts.tcl: partition clock tree and timing repair at two corners
# ----------------------------------------------------------------------------

source flow/part/settings.tcl
set timing_corners $repair_corners
source flow/platform.tcl
source flow/procs.tcl
set_thread_count $thread_count

read_db $result_dir/4_1_spares.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, balanced apart
# from the registers that feed them, so their clock pins are off the nets
# while it runs.
set detached [detach_macro_clocks]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
report_cts -out_file $report_dir/5_cts_tree.rpt
estimate_parasitics -placement
report_clock_tree $report_dir/5_cts_insertion_tree.rpt $repair_corners

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# Each macro gets a clock buffer of its own, fed from the tree net that brings
# its clock about sram_clock_lead ahead of the registers that drive it. That
# gives its inputs most of their 50 ps of hold. The buffers are kept out of
# the repairs below.
set macro_pins {}
foreach pair $detached {
  lassign $pair iterm root_name
  dict lappend macro_pins [list [$iterm getInst] $root_name] $iterm
}
estimate_parasitics -placement
set tree_nets [clock_tree_nets]
set out [open $report_dir/5_cts_macro_clocks.rpt w]
puts $out [format "%-40s %9s %8s %8s %6s  %-20s %s" macro registers "reg ps" "pin ps" lead \
  buffer net]
dict for {key iterms} $macro_pins {
  lassign $key inst root_name
  lassign [hang_macro_clock $inst $iterms $root_name $tree_nets $sram_clock_buffers \
             $sram_clock_lead $sram_clock_reach slow] buffer count mean arrival net_name master_name
  set_dont_touch [get_cells [$buffer getName]]
  puts $out [format "%-40s %9d %8.1f %8.1f %6.1f  %-20s %s" [$inst getName] $count $mean \
    $arrival [expr {$mean - $arrival}] $master_name $net_name]
}
close $out
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays now refer to the registers' mean clock arrival.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_tree $report_dir/5_cts_insertion_built.rpt $repair_corners
report_placement $report_dir/5_cts_built_timing.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Hold cells are the instances that the hold repair added.
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_tree $report_dir/5_cts_insertion.rpt $repair_corners
with_output_to_variable skew { report_clock_skew -digits 1 }
with_output_to_variable hold_skew { report_clock_skew -hold -digits 1 }
report_outline $report_dir/5_cts_outline.rpt
set out [open $report_dir/5_cts_outline.rpt a]
puts $out [format "hold cells     %d, %.1f um2" $hold_count $hold_area]
puts $out $skew
puts $out $hold_skew
close $out
puts [format "hold cells     %d, %.1f um2" $hold_count $hold_area]
puts $skew
report_corner_timing $report_dir/5_cts_timing $repair_corners

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/5_cts.odb
write_def $result_dir/5_cts.def
