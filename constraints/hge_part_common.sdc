# ----------------------------------------------------------------------------
# hge_part_common.sdc: partition ports and derates for both modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The views for the top level leave the clock port without a driving cell,
# because the view's writer adds that cell's delay to every arc, which would
# hide about 25 ps of hold from the top. The top's tree drives the pin.
set driven_inputs [all_inputs]
if {[info exists ::timing_view] && $::timing_view} {
  set driven_inputs [get_ports -filter "direction == input" {pt_* kr_* cfg_* smp_* rst_n scan_* test_mode}]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every partition port is a register on both sides of the boundary. Of the
# 694 ps that setup uncertainty leaves at 714 ps, 35% of the period (250 ps) is
# spent at the top level: the clock-to-output of its port register (about
# 95 ps for an RVT flop at SS), a buffered wire of up to 60 um across the spine
# and the derated skew between two H-tree taps. The other 444 ps cover the
# partition's input buffer, its input hold buffers and the wire to its port
# register, or the clock-to-output of that register and the wire to the pin.
#
# The early input budget is -30 ps. Below the H-tree bar ends both levels have
# about 300 ps of their own tree, so with 5% derate the top's register can
# launch 30 ps ahead of the partition's mean arrival. Hold buffers on the
# partition inputs pay for it, as the floorplan plans. The outputs keep an
# early budget of 0, and the top level repairs hold on its side of them.
set outside_share 0.35
set input_late    [expr {round($outside_share * $period)}]
set output_late   [expr {round($outside_share * $period)}]
set input_early   -30
set output_early  0

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]

# Reset pipeline, point, kernel, configuration and sample interfaces
set function_inputs  [get_ports -filter "direction == input" {rst_n pt_* kr_* cfg_* smp_*}]
set function_outputs [get_ports -filter "direction == output" {pt_* kr_* smp_* st_*}]
set_input_delay  {*}$on_clk -max $input_late   $function_inputs
set_input_delay  {*}$on_clk -min $input_early  $function_inputs
set_output_delay {*}$on_clk -max $output_late  $function_outputs
set_output_delay {*}$on_clk -min $output_early $function_outputs

# Test ports
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$on_clk -max $input_late   $test_inputs
set_input_delay  {*}$on_clk -min $input_early  $test_inputs
set_output_delay {*}$on_clk -max $output_late  $test_outputs
set_output_delay {*}$on_clk -min $output_early $test_outputs

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The tile banks and transfer tables have only a typical view, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
