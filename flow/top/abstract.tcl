# ----------------------------------------------------------------------------
# abstract.tcl: hand-off LEF and timing view of the top level, one corner
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/platform.tcl
source flow/procs.tcl
set_thread_count $thread_count

# The view comes from the final database with its extracted parasitics, the
# partitions' views of the same corner, and the constraints without the clock
# ports' driving cell.
read_db $result_dir/6_final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
read_spef $result_dir/6_final.spef

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------

# The outline blocks M1 to M9 whole; the chip reaches the pins from the edge
# and the supply from the M9 straps. The LEF comes with the slow session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/$design_name.lef
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner a session, so that no view takes another corner's delays.
write_timing_model -library_name ${design_name}_$corner $result_dir/${design_name}_$corner.lib
