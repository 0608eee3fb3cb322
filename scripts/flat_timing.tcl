# ----------------------------------------------------------------------------
# flat_timing.tcl: setup and hold across both levels
# ----------------------------------------------------------------------------

source scripts/flat_design.tcl

# Propagated latencies of a level without a tree are those of one unbuffered
# net, so such a database is timed with CLOCKS=ideal or not at all.
if {$clock_mode eq "propagated" && [llength $untreed]} {
  measure_error "no clock tree in [join $untreed {, }]; time it with CLOCKS=ideal"
}

set report_file [measure_setting REPORT build/measure/flat_timing_$corner.rpt]
set path_count  [measure_setting PATH_COUNT 20]
set digits      2

# The last number of a one-line report
proc reported_value {command} {
  set text [string trim [captured {*}$command]]
  set value [lindex $text end]
  if {![string is double -strict $value]} {
    measure_error "'$command' gave no figure: $text"
  }
  return $value
}

# Worst slack of the paths through some pins; INF where none is timed
proc worst_through {pins delay} {
  set worst INF
  set start ""
  set end ""
  foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 \
                      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path_end startpoint]]
      set end   [get_full_name [get_property $path_end endpoint]]
    }
  }
  list $worst $start $end
}

proc slack_text {slack} {
  if {$slack eq "INF"} { return "untimed" }
  format %.1f $slack
}

file mkdir [file dirname $report_file]
set report [open $report_file w]

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set setup_wns [reported_value [list report_worst_slack -max -digits $digits]]
set setup_tns [reported_value [list report_tns -max -digits $digits]]
set hold_wns  [reported_value [list report_worst_slack -min -digits $digits]]
set hold_tns  [reported_value [list report_tns -min -digits $digits]]

set summary [format "corner %-5s setup WNS %8.2f ps  TNS %10.2f ps  hold WNS %8.2f ps  THS %10.2f ps" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary
puts $report "Flat timing of $top_design, corner $corner, clocks $clock_mode"
puts $report "netlists   $top_netlist $part_netlist"
puts $report "parasitics $top_spef $part_spef"
puts $report "constraints $sdc_file"
puts $report ""
puts $report $summary

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach delay {max min} {
  puts $report ""
  puts $report [captured report_checks -path_delay $delay -group_path_count $path_count \
    -sort_by_slack -format end -digits $digits]
  puts $report [captured report_checks -path_delay $delay -group_path_count 3 \
    -sort_by_slack -fields {slew cap fanout} -digits $digits]
}

# ----------------------------------------------------------------------------
# Paths between the levels
# ----------------------------------------------------------------------------

# Ports are grouped by bus. Inputs carry paths from the top's registers into
# the partition, outputs the paths back.
set port_direction {}
set port_pins {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set port [string range [get_full_name $pin] [string length $partition/] end]
    regsub {\[[0-9]+\]$} $port {} bus
    if {$bus eq "clk"} continue
    dict set port_direction $bus [get_property $pin direction]
    dict lappend port_pins $partition,$bus $pin
  }
}

# Scan ports join the partition to the top's own ports, not to its registers,
# so only buses whose paths begin and end at pins count as level to level.
set header [format "%-8s %-12s %-9s %-5s %9s %9s  %s" instance port direction ends "setup ps" "hold ps" \
  "worst hold path"]
puts ""
puts $header
puts $report ""
puts $report "Paths between the levels"
puts $report $header

set boundary_setup INF
set boundary_hold  INF
foreach partition $partitions {
  foreach bus [lsort [dict keys $port_direction]] {
    if {![dict exists $port_pins $partition,$bus]} continue
    set pins [dict get $port_pins $partition,$bus]
    lassign [worst_through $pins max] setup
    lassign [worst_through $pins min] hold hold_start hold_end
    set direction [expr {[dict get $port_direction $bus] eq "input" ? "in" : "out"}]
    set ends [expr {[string first / $hold_start] > 0 && [string first / $hold_end] > 0 ? "reg" : "port"}]
    if {$hold eq "INF"} {
      set ends "-"
    }
    set line [format "%-8s %-12s %-9s %-5s %9s %9s  %s" $partition $bus $direction $ends \
      [slack_text $setup] [slack_text $hold] [expr {$hold eq "INF" ? "" : "$hold_start -> $hold_end"}]]
    puts $line
    puts $report $line
    if {$ends ne "reg"} continue
    if {$setup ne "INF" && ($boundary_setup eq "INF" || $setup < $boundary_setup)} {
      set boundary_setup $setup
    }
    if {$hold ne "INF" && ($boundary_hold eq "INF" || $hold < $boundary_hold)} {
      set boundary_hold $hold
    }
  }
}

# The hold-critical path across each partition boundary in full
foreach partition $partitions {
  set pins [get_pins $partition/*]
  puts $report ""
  puts $report "Worst hold path through the ports of $partition"
  puts $report [captured report_checks -path_delay min -through $pins \
    -fields {slew cap} -digits $digits]
}

set boundary [format "corner %-5s register to register between levels: setup WNS %s ps  hold WNS %s ps" $corner \
  [slack_text $boundary_setup] [slack_text $boundary_hold]]
puts ""
puts $boundary
puts $report ""
puts $report $boundary

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed [expr {$setup_wns < 0 || $hold_wns < 0}]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
set line [format "FLAT TIMING %s corner %s clocks %s: setup WNS %.2f ps, hold WNS %.2f ps" $verdict \
  $corner $clock_mode $setup_wns $hold_wns]
puts $line
puts $report $line
close $report
puts "report in $report_file"
exit $failed
