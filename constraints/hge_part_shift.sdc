# ----------------------------------------------------------------------------
# hge_part_shift.sdc: partition constraints, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 5000

create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable and test mode high, as the tester drives them.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Ports, derates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] hge_part_common.sdc]
