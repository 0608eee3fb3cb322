# ----------------------------------------------------------------------------
# scan.tcl: top-level scan flops and chains
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/platform.tcl
source flow/procs.tcl
source flow/scan.tcl
set_thread_count $thread_count

read_db $result_dir/1_floorplan.odb
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

swap_scan_flops $scan_enable_port

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# Chains are ordered by these places only. The placement stage starts afresh.
global_placement -density $place_density -random_seed $placement_seed

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $scan_column_width \
  $sync_first_stage $report_dir/2_scan_chains.rpt $scan_chain_by_clock_net

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/2_scan.odb
write_verilog $result_dir/2_scan.v
