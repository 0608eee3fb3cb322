# ----------------------------------------------------------------------------
# handoff_sdc.tcl: standalone hand-off constraints of one level and mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_views.tcl]

# The timer writes values in the libraries' units and says nothing of them,
# so each written file states them in its first command.
proc state_units {path} {
  set in [open $path]
  set lines [split [read -nonewline $in] "\n"]
  close $in
  set out [open $path w]
  puts $out "# Times in ps and capacitances in fF, the units of the kit's libraries."
  puts $out "set_units -time ps -capacitance fF"
  foreach line $lines {
    if {$line ne "set_units -time ps -capacitance fF"} { puts $out $line }
  }
  close $out
}

set step         [handoff_setting STEP write]
set corners      [handoff_setting CORNERS "slow typical fast"]
set part_lib     [handoff_setting PART_LIB ""]
set netlist_file [require_file [handoff_setting NETLIST ""]]
set sdc_file     [handoff_setting SDC ""]

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  read_level_libraries $corner $part_lib [list -corner $corner]
}
read_verilog $netlist_file
link_design $design_name

# ----------------------------------------------------------------------------
# Expanded constraints
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# project's constraints measure on the extracted tree of every corner. The
# timer then writes them with the reference pin and every value expanded.
if {$step eq "write"} {
  set spef_pattern [handoff_setting SPEF ""]
  foreach corner $corners {
    read_spef -corner $corner [require_file [string map [list CORNER $corner] $spef_pattern]]
  }
  set ::clock_tree_built 1
  read_sdc [require_file [handoff_setting PROJECT_SDC ""]]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $sdc_file
  require_file $sdc_file
  state_units $sdc_file
  puts "wrote $sdc_file"
  exit 0
}

# ----------------------------------------------------------------------------
# Standalone check
# ----------------------------------------------------------------------------

# The constraints are read in a session that knows no project file and no
# sign-off helper, and must give back the same constraints when written again.
if {[catch {read_sdc [require_file $sdc_file]} message]} {
  handoff_error "$sdc_file does not load alone: $message"
}
if {![llength [all_clocks]]} {
  handoff_error "$sdc_file defines no clock"
}
write_sdc -no_timestamp [handoff_setting ROUND_TRIP ""]
state_units [handoff_setting ROUND_TRIP ""]
puts "read $sdc_file alone: [llength [all_clocks]] clocks"
