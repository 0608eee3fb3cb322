# ----------------------------------------------------------------------------
# handoff_timing.tcl: time the top's hand-off views at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_views.tcl]

set corner       [handoff_setting CORNER slow]
set part_lib     [handoff_setting PART_LIB ""]
set netlist_file [require_file [handoff_setting NETLIST ""]]
set spef_file    [require_file [handoff_setting SPEF ""]]
set sdc_file     [require_file [handoff_setting SDC ""]]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_level_libraries $corner $part_lib
read_verilog $netlist_file
link_design $design_name

# The constraints come first, because a load set after the parasitics is
# timed wrongly until they are read again.
if {[catch {read_sdc $sdc_file} message]} {
  handoff_error "cannot read $sdc_file: $message"
}
if {[catch {read_spef $spef_file} message]} {
  handoff_error "cannot read $spef_file: $message"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Recovery, removal and clock gating checks count with setup and hold, as at
# sign-off.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# The report lists every driver without parasitics, those of unloaded nets
# (unused SRAM outputs and ports, dangling gate outputs) too. Only a driver
# whose net has a load counts against the views.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  handoff_error "no annotation count in the parasitics report"
}
set loaded_unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver_name]} continue
  if {[string first / $driver_name] < 0} {
    set net [get_nets -quiet $driver_name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $driver_name]]
  }
  if {![llength $net]} {
    handoff_error "no net found for the unannotated driver $driver_name"
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    puts "unannotated loaded net: [get_full_name $net]"
    incr loaded_unannotated
  }
}

# Slack in the session's unit (ps), written in ns
proc worst_slack_ns {side} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack]} {
    handoff_error "no worst $side slack"
  }
  return [format %.6f [expr {$slack / 1000.0}]]
}

set setup_slack [worst_slack_ns max]
set hold_slack  [worst_slack_ns min]
puts "VIEWS corner $corner setup_slack_ns $setup_slack hold_slack_ns $hold_slack unannotated_drivers $unannotated unannotated_loaded_nets $loaded_unannotated"
