# ----------------------------------------------------------------------------
# hge_part_func.sdc: partition constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 714

create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Ports, derates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] hge_part_common.sdc]
