# ----------------------------------------------------------------------------
# cts.tcl: local clock trees, insertion matching and timing repair
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/procs.tcl
source flow/top/channel.tcl
source flow/top/clock_procs.tcl
set_thread_count $thread_count

read_db $result_dir/5_1_htree.odb
read_sdc $sdc_file
pad_kernel_cells
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $htree_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------

set local_taps {}
foreach row {lower upper} {
  foreach side {west east} {
    lappend local_taps [$block findNet clock_local_${row}_$side]
  }
}
set partition_taps [lmap inst [instances_of_master $partition_master] {
  $inst findITerm $partition_clock_pin
}]
set bar_ends [lmap iterm $partition_taps { [htree_end_of $iterm] findITerm A }]

# The tree builder would give the SRAMs a macro tree of their own, so their
# clock pins leave the taps until the register trees stand.
set sram_clocks {}
foreach master $macro_masters {
  foreach inst [instances_of_master $master] {
    set iterm [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [list $iterm]
    $iterm disconnect
  }
}

set gates {}
foreach tap $local_taps {
  set gates [concat $gates [dict get [tree_loads $tap] gates]]
}

# A gate over widely spread registers is copied for each group of them. Each
# copy is fed from the tap of its own row of the die on the gate's side.
foreach gate $gates {
  set registers [dict get [tree_loads [gated_net $gate]] registers]
  set groups [register_groups $registers $gate_group_span]
  if {[llength $groups] < 2} continue
  set tap [tap_of_net [[$gate findITerm CLK] getNet] $local_taps]
  set copies [split_gate $gate $groups $tap]
  set gates [concat $gates $copies]
  puts [format "cts: gate %-40s %4d registers in %d groups" [$gate getName] \
    [llength $registers] [llength $groups]]
}
set gated_nets [lmap gate $gates { gated_net $gate }]

# Each clock gate stands at the centre of its registers, so that the tree
# behind it is no deeper than its registers' spread needs. The placer puts a
# gate by its enable logic, which left the output CORDIC's gate 110 um from
# most of its 785 registers.
foreach gate $gates {
  set points [lmap iterm [dict get [tree_loads [gated_net $gate]] registers] {
    lassign [$iterm getAvgXY] found x y
    list $x $y
  }]
  if {![llength $points]} continue
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
set apb_net [[$block findBTerm pclk] getNet]

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

# Trees below the four taps, behind each clock gate and on pclk. The H-tree
# above the taps is not listed, so it stays as built.
set tree_nets [lmap net [concat $local_taps $gated_nets [list $apb_net]] { $net getName }]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span \
  -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion target
# ----------------------------------------------------------------------------

# The top's registers are to arrive with the partitions' registers: at the
# partition pin plus the view's tree delay. A placed view has no tree, and its
# clock pin carries every register's load, so there the bar end plus the
# planned partition insertion stands in for its registers.
set view_dir  [dict get $block_views $partition_master]
set view_tree [view_insertion $view_dir/${partition_master}_slow.lib $partition_clock_pin]
set placed_view [expr {$view_tree <= 0.0}]
if {$placed_view} {
  set target [expr {[mean_arrival $bar_ends slow] + $partition_insertion}]
  dict set partition_model slow $target
  puts [format "cts: placed partition view, %.1f ps planned inside" $partition_insertion]
} else {
  set target [expr {[mean_arrival $partition_taps slow] + $view_tree}]
  puts [format "cts: partition view tree %.1f ps" $view_tree]
}
puts [format "cts: target arrival of the top's registers %.1f ps at SS" $target]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gated branch lags by its gate and its own tree. Each gate therefore takes
# its clock from the nearest tap, ahead of the tap's delay chain, and buffers
# behind the gate bring its registers up to the target. The tap that the
# placer gave a gate can stand in the other row of the die: the output
# CORDIC's gate stood 180 um below its upper tap (run record clock-1).
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set tap [nearest_tap $gate $local_taps]
  $clock_pin disconnect
  $clock_pin connect $tap
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own beside the macro, on the tap
# of the registers at its inputs.
set sram_feeds {}
dict for {name entry} $sram_clocks {
  lassign $entry iterm
  set inst [$block findInst $name]
  set inputs [lmap pin [$inst getITerms] {
    if {![$pin isInputSignal] || $pin eq $iterm} continue
    set pin
  }]
  set registers [registers_driving $inputs]
  set tap [register_tap $registers $local_taps]
  set buffer_name [string map {. _ \\ {} [ _ ] _} $name]_clock
  lassign [$iterm getAvgXY] found pin_x pin_y
  place_inst -name $buffer_name -cell $sram_clock_buffer -status PLACED \
    -location [list [microns $pin_x] [microns $pin_y]]
  set buffer [$block findInst $buffer_name]
  set sram_net [odb::dbNet_create $block ${buffer_name}_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  lappend sram_feeds $name $buffer $iterm $registers
  puts [format "cts: %-40s clock from %s" $name [$tap getName]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# Each tap's ungated registers are brought up to the target by buffers at the
# root of its local tree. The gates stay ahead of the chain.
set chain_cells [lmap {name buffer iterm registers} $sram_feeds { $buffer getName }]
foreach tap $local_taps {
  set registers [dict get [tree_loads $tap] registers]
  lassign [build_delay_chain $tap [$tap getName] [list mean_arrival $registers slow] \
             $target $insertion_tolerance {ICG* *_clock}] root cells arrival
  set chain_cells [concat $chain_cells $cells]
  puts [format "cts: %-24s %4d registers, %2d delay stages, mean arrival %.1f ps" \
    [$tap getName] [llength $registers] [llength $cells] $arrival]
}

foreach gate $gates {
  set registers [dict get [tree_loads [gated_net $gate]] registers]
  if {![llength $registers]} continue
  set base [string map {. _ \\ {} [ _ ] _} [$gate getName]]
  lassign [build_delay_chain [gated_net $gate] $base [list mean_arrival $registers slow] \
             $target $insertion_tolerance] root cells arrival
  set chain_cells [concat $chain_cells $cells]
  puts [format "cts: gate %-40s %4d registers, %2d delay stages, mean arrival %.1f ps" \
    [$gate getName] [llength $registers] [llength $cells] $arrival]
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM clock pin arrives the lead ahead of the registers at its inputs,
# behind its own chain from their tap, so the register trees keep their load.
# It stays on the free-running clock.
foreach {name buffer iterm registers} $sram_feeds {
  set clock_pins [lmap register $registers {
    set pin [clock_iterm $register]
    if {$pin eq "" || [$pin getNet] eq "NULL"} continue
    set pin
  }]
  set wanted [expr {[mean_arrival $clock_pins slow] - $sram_clock_lead}]
  lassign [build_delay_chain [$iterm getNet] [$buffer getName] \
             [list clock_arrival [iterm_name $iterm] slow] $wanted $insertion_tolerance] root cells arrival
  set chain_cells [concat $chain_cells $cells]
  puts [format "cts: %-40s %2d delay stages, %.1f ps ahead of its registers" $name \
    [llength $cells] [expr {$wanted + $sram_clock_lead - $arrival}]]
}
estimate_parasitics -placement

if {$placed_view} {
  set partition_model [placed_partition_model $bar_ends $local_taps]
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
set_dont_touch [concat [lmap inst [tree_cells] { $inst getName }] $chain_cells]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

add_port_hold_margin $partition_taps

report_clock_tree $report_dir/5_cts_tree.rpt $partition_taps $local_taps $gates $sram_clocks $target \
  model_partitions
report_stage_timing $report_dir/5_cts_before_repair.rpt model_partitions

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

model_partitions slow
repair_timing -setup -setup_margin $setup_margin
set cell_area_setup [cell_area]
# Hold repair may use the kit's hold buffers, which give the most delay for
# their area.
model_partitions fast
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $cell_area_setup}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: hold repair added %.1f um2, %.2f %% of cell area" $hold_area \
  [expr {100.0 * $hold_area / [cell_area]}]]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

global_connect
report_clock_tree $report_dir/5_cts_tree.rpt $partition_taps $local_taps $gates $sram_clocks $target \
  model_partitions
report_stage_timing $report_dir/5_cts_timing.rpt model_partitions
set out [open $report_dir/5_cts_timing.rpt a]
puts $out [format "hold repair area %.1f um2, %.2f %% of cell area" $hold_area \
  [expr {100.0 * $hold_area / [cell_area]}]]
close $out

# A placed view's pins carry the modelled latency, so the bar ends are shown.
if {$placed_view} {
  unset_clock_latency [get_pins [lmap iterm $partition_taps { iterm_name $iterm }]]
  report_tap_arrivals $bar_ends $report_dir/5_cts_taps.rpt $tap_spread_limit
} else {
  report_tap_arrivals $partition_taps $report_dir/5_cts_taps.rpt $tap_spread_limit
}
report_outline $report_dir/5_cts_outline.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/5_cts.odb
write_def $result_dir/5_cts.def
write_verilog $result_dir/5_cts.v
