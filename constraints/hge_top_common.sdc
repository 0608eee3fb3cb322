# ----------------------------------------------------------------------------
# hge_top_common.sdc: top-level ports, crossings and derates for both modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The hand-off timing view is written without a driving cell on the clock
# ports, because the view's writer adds that cell's delay to every arc.
set driven_inputs [all_inputs]
if {[info exists ::timing_view] && $::timing_view} {
  set driven_inputs [get_ports -filter "direction == input" \
    {s_axis_* m_axis_* apb_* rst_n presetn scan_* test_mode}]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set on_clk  [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# Source stream (clk)
set source_inputs  [get_ports -filter "direction == input" s_axis_*]
set source_outputs [get_ports -filter "direction == output" s_axis_*]
set_input_delay  {*}$on_clk -max $source_budget $source_inputs
set_input_delay  {*}$on_clk -min 0              $source_inputs
set_output_delay {*}$on_clk -max $source_budget $source_outputs
set_output_delay {*}$on_clk -min 0              $source_outputs

# Phase stream (clk)
set phase_inputs  [get_ports -filter "direction == input" m_axis_*]
set phase_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay  {*}$on_clk -max $phase_budget $phase_inputs
set_input_delay  {*}$on_clk -min 0             $phase_inputs
set_output_delay {*}$on_clk -max $phase_budget $phase_outputs
set_output_delay {*}$on_clk -min 0             $phase_outputs

# APB (pclk)
set apb_inputs  [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$on_pclk -max $apb_budget $apb_inputs
set_input_delay  {*}$on_pclk -min 0           $apb_inputs
set_output_delay {*}$on_pclk -max $apb_budget $apb_outputs
set_output_delay {*}$on_pclk -min 0           $apb_outputs

# Test ports: chains 0 to 34 on clk, chain 35 on pclk
set scan_inputs      [get_ports {scan_en test_mode}]
set scan_outputs     {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_apb_inputs  [get_ports {scan_in[35]}]
set scan_apb_outputs [get_ports {scan_out[35]}]
set_input_delay  {*}$on_clk  -max $scan_budget     $scan_inputs
set_input_delay  {*}$on_clk  -min 0                $scan_inputs
set_output_delay {*}$on_clk  -max $scan_budget     $scan_outputs
set_output_delay {*}$on_clk  -min 0                $scan_outputs
set_input_delay  {*}$on_pclk -max $scan_apb_budget $scan_apb_inputs
set_input_delay  {*}$on_pclk -min 0                $scan_apb_inputs
set_output_delay {*}$on_pclk -max $scan_apb_budget $scan_apb_outputs
set_output_delay {*}$on_pclk -min 0                $scan_apb_outputs

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# clk and pclk are unrelated. Each crossing ends in a two-flop synchronizer or
# in data that is held stable while its request crosses, so the paths need a
# bound of one functional clk period, not a setup check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same crossings, from the APB side into clk.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# A crossing has no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# A crossing has no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kernel store and source FIFO macros have only a typical view, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
