# ----------------------------------------------------------------------------
# hge_top_func.sdc: top-level constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set period      714
set apb_period  10000

create_clock -name clk  -period $period     [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan ports take 20% of the period of their chain's clock.
set source_budget    270
set phase_budget     360
set apb_budget       4000
set scan_budget      [expr {round(0.20 * $period)}]
set scan_apb_budget  [expr {round(0.20 * $apb_period)}]

# ----------------------------------------------------------------------------
# Ports, crossings, derates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] hge_top_common.sdc]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous. A two-flop synchronizer takes its assertion and
# release into clk, so the path to its first stage only needs a bound.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold requirement at its synchronizer.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk and is synchronized like rst_n.
set_max_delay 714 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold requirement at its synchronizer.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Kernel store writes
# ----------------------------------------------------------------------------

# A kernel word write merges the word into the row registers, and each macro
# row's macros take the merged row only in the cycle after the write command
# register is loaded. The word, its index and the row registers hold their
# values from that load to the macro's write edge, so the write data has two
# cycles. The kernel store write proof shows that they never change in the
# cycle before a write.
set_multicycle_path 2 -setup \
  -from [get_cells {u_kernel.access_data* u_kernel.access_word* u_kernel.g_row*data*}] \
  -to   [get_pins u_kernel.g_mem*u_mem/wd_in*]
# The hold check stays on the launch edge.
set_multicycle_path 1 -hold \
  -from [get_cells {u_kernel.access_data* u_kernel.access_word* u_kernel.g_row*data*}] \
  -to   [get_pins u_kernel.g_mem*u_mem/wd_in*]
