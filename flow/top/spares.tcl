# ----------------------------------------------------------------------------
# spares.tcl: top-level spare cell groups
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/platform.tcl
source flow/procs.tcl
source flow/spares.tcl
source flow/top/channel.tcl
set_thread_count $thread_count

read_db $result_dir/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# The kernel channel is the top's scarcest routing, so groups stand there
# only where the kernel server's registers cannot be reached from outside.
set spare_avoid [list [lmap value [kernel_channel_box] { microns $value }]]

set registers  [level_registers]
set group_area [spare_group_area]
set free       [free_row_area $spare_bin]
set plan       [spare_plan $registers free $group_area]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set groups {}
set index 0
foreach group $plan {
  lassign $group x y reason host
  lassign [bin_center $host $spare_bin] host_x host_y
  set cells [insert_spare_group $index $host_x $host_y]
  lappend groups [list [format "%sg%02d" $spare_prefix $index] $reason $x $y $cells]
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Spares are fixed from here on, and no repair may size, buffer or remove them.
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[is_spare $inst]} { $inst setPlacementStatus FIRM }
}
set_dont_touch [get_cells ${spare_prefix}*]
set_dont_touch [get_nets ${spare_prefix}*]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_spares $report_dir/4_1_spares.rpt $groups $registers
estimate_parasitics -placement
report_placement $report_dir/4_1_spares_timing.rpt
report_outline $report_dir/4_1_spares_outline.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/4_1_spares.odb
write_def $result_dir/4_1_spares.def
