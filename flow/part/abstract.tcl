# ----------------------------------------------------------------------------
# abstract.tcl: partition LEF and timing view of one corner
# ----------------------------------------------------------------------------

source flow/part/settings.tcl
source flow/platform.tcl
source flow/procs.tcl
set_thread_count $thread_count

# The view comes from the routed database with its extracted parasitics, and
# from the constraints without the clock port's driving cell.
read_db $result_dir/$abstract_source.odb
set clock_tree_built 1
set timing_view 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef $result_dir/$abstract_source.spef

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------

# The outline blocks M1 to M6 whole. The top reaches the pins from the edge
# and the M6 supply straps from M7. The LEF comes with the slow session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/$design_name.lef
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner a session, so that no view takes another corner's delays.
write_timing_model -library_name ${design_name}_$corner $result_dir/${design_name}_$corner.lib
