# ----------------------------------------------------------------------------
# hge_top_shift.sdc: top-level constraints, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set period      5000
set apb_period  5000

create_clock -name clk  -period $period     [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable and test mode high, as the tester drives them.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester drives and strobes every port at 20% of the shift period.
set source_budget    [expr {round(0.20 * $period)}]
set phase_budget     [expr {round(0.20 * $period)}]
set apb_budget       [expr {round(0.20 * $apb_period)}]
set scan_budget      [expr {round(0.20 * $period)}]
set scan_apb_budget  [expr {round(0.20 * $apb_period)}]

# ----------------------------------------------------------------------------
# Ports, crossings, derates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] hge_top_common.sdc]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# test_mode bypasses the synchronizers, so the tester drives each reset as a
# plain input of its own clock domain.
set_input_delay {*}$on_clk  -max $scan_budget     [get_ports rst_n]
set_input_delay {*}$on_clk  -min 0                [get_ports rst_n]
set_input_delay {*}$on_pclk -max $scan_apb_budget [get_ports presetn]
set_input_delay {*}$on_pclk -min 0                [get_ports presetn]
