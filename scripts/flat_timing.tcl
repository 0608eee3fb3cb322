# ----------------------------------------------------------------------------
# flat_timing.tcl: setup and hold across both levels
# ----------------------------------------------------------------------------

source scripts/flat_design.tcl

# Propagated latencies of a level without a tree are those of one unbuffered
# net, so such a database is timed with CLOCKS=ideal or not at all.
if {$clock_mode eq "propagated" && [llength $untreed]} {
  measure_error "no clock tree in [join $untreed {, }]; time it with CLOCKS=ideal"
}

# ----------------------------------------------------------------------------
# Scan data checks
# ----------------------------------------------------------------------------

# The ASAP7 scan flops carry an unconditioned setup and hold check on SI next
# to the checks conditioned on SE, and case analysis disables only the
# conditioned ones. SI is not selected where SE is held at 0, so the CLK to
# SI checks of those flops are disabled. Nothing that arrives at SI is
# captured then, and D and the flop's output keep every check.
set scan_cells      [measure_setting SCAN_CELLS SDF*]
set scan_flops      0
set scan_unselected {}
set scan_unset      {}
foreach cell [all_registers -cells] {
  if {![string match $scan_cells [get_property $cell ref_name]]} continue
  incr scan_flops
  set enable [get_pins -quiet [get_full_name $cell]/SE]
  set value  [expr {$enable eq "" ? "none" : [lindex [string trim [captured report_constant $enable]] end]}]
  switch -- $value {
    0       { lappend scan_unselected $cell }
    1       {}
    default { lappend scan_unset "[get_full_name $cell] (SE $value)" }
  }
}
if {[llength $scan_unselected]} {
  set_disable_timing -from CLK -to SI $scan_unselected
}
set scan_summary [format "FLAT SCAN corner %s: %d scan flops, SI checks disabled on %d with SE at 0, %d with SE open" \
  $corner $scan_flops [llength $scan_unselected] [llength $scan_unset]]
puts $scan_summary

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
puts $report $scan_summary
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
# Path classes
# ----------------------------------------------------------------------------

set paths_file  [measure_setting PATHS_REPORT build/measure/flat_paths_$corner.rpt]
set reset_ports [get_ports [measure_setting RESET_PORTS {rst_n presetn}]]
set classes     {inside_part top_to_part part_to_top inside_top port_to_part part_to_port port_to_top top_to_port
                 port_to_port crossing}

# Ports and registers by level
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set reset_names [lmap port $reset_ports { get_full_name $port }]
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in [concat $clock_ports $reset_names]} continue
  set port
}]

set top_registers {}
set part_registers {}
foreach partition $partitions {
  dict set part_registers $partition {}
}
foreach cell [all_registers -cells] {
  set level [lindex [split [get_full_name $cell] /] 0]
  if {[dict exists $part_registers $level]} {
    dict lappend part_registers $level $cell
  } else {
    lappend top_registers $cell
  }
}
set all_part_registers [concat {*}[dict values $part_registers]]

# Path filters
proc clock_name {path_end property} {
  set clock [get_property $path_end $property]
  if {$clock eq ""} { return "" }
  get_full_name $clock
}

proc end_name {pin} {
  if {[get_property $pin is_port]} { return [get_full_name $pin] }
  get_full_name [get_property $pin instance]
}

proc touches_partition {path_end} {
  global partitions
  foreach point [get_property $path_end points] {
    if {[lindex [split [get_full_name [get_property $point pin]] /] 0] in $partitions} {
      return 1
    }
  }
  return 0
}

# Worst path that a filter accepts, as {slack start end start_pin end_pin}.
# The filter is a command that takes the path end and returns 1 to keep it.
proc worst_path {options delay filter} {
  foreach count {20 400} {
    set path_ends [find_timing_paths {*}$options -path_delay $delay -group_path_count $count \
                     -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    foreach path_end $path_ends {
      if {![{*}$filter $path_end]} continue
      set slack [get_property $path_end slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set start [get_property $path_end startpoint]
        set end   [get_property $path_end endpoint]
        set worst [list $slack [end_name $start] [end_name $end] $start $end]
      }
    }
    if {[llength $worst] || [llength $path_ends] < $count} { return $worst }
  }
  return {}
}

proc same_clock {path_end} {
  set launch [clock_name $path_end startpoint_clock]
  expr {$launch ne "" && $launch eq [clock_name $path_end endpoint_clock]}
}

proc same_clock_in_top {path_end} {
  expr {[same_clock $path_end] && ![touches_partition $path_end]}
}

# A crossing keeps its path only where launch and capture clocks differ, or
# where it starts at an asynchronous reset input.
proc crossing_path {path_end} {
  global reset_names
  set start [get_full_name [get_property $path_end startpoint]]
  expr {$start in $reset_names || ![same_clock $path_end]}
}

proc crossing_kinds {} {
  global reset_ports
  set kinds [list "reset inputs" [list -from $reset_ports]]
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch eq $capture} continue
      lappend kinds "[get_full_name $launch] to [get_full_name $capture]" [list -from $launch -to $capture]
    }
  }
  return $kinds
}

proc worst_of {candidates} {
  set worst {}
  foreach candidate $candidates {
    if {![llength $candidate]} continue
    if {![llength $worst] || [lindex $candidate 0] < [lindex $worst 0]} {
      set worst $candidate
    }
  }
  return $worst
}

proc class_path {class delay} {
  global partitions part_registers all_part_registers top_registers data_inputs
  switch $class {
    inside_part {
      worst_of [lmap partition $partitions {
        set registers [dict get $part_registers $partition]
        worst_path [list -from $registers -to $registers] $delay same_clock
      }]
    }
    top_to_part {
      worst_path [list -from $top_registers -to $all_part_registers] $delay same_clock
    }
    part_to_top {
      worst_path [list -from $all_part_registers -to $top_registers] $delay same_clock
    }
    inside_top {
      worst_path [list -from $top_registers -to $top_registers] $delay same_clock_in_top
    }
    port_to_part {
      worst_path [list -from $data_inputs -to $all_part_registers] $delay same_clock
    }
    part_to_port {
      worst_path [list -from $all_part_registers -to [all_outputs]] $delay same_clock
    }
    port_to_top {
      worst_path [list -from $data_inputs -to $top_registers] $delay same_clock_in_top
    }
    top_to_port {
      worst_path [list -from $top_registers -to [all_outputs]] $delay same_clock_in_top
    }
    port_to_port {
      worst_path [list -from $data_inputs -to [all_outputs]] $delay same_clock
    }
    crossing {
      worst_of [lmap {kind options} [crossing_kinds] {
        worst_path $options $delay crossing_path
      }]
    }
  }
}

# The line of the path report that gives the required time's constraint
proc path_constraint {text} {
  set found ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(max_delay|min_delay)\s*$} $line -> value kind]} {
      set found "set_$kind $value ps"
    } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+(clock \S+ \((rise|fall) edge\))\s*$} $line -> edge]} {
      set found $edge
    }
  }
  return $found
}

# Classes that may have no path, with the reason the report gives
set empty_reasons [dict create "crossing hold" "no path is checked. Every crossing and both reset inputs\
  carry set_false_path -hold, and their setup side is bounded by set_max_delay -ignore_clock_latency\
  (the crossing setup line above), ahead of a two-flop synchronizer or of data held stable while its\
  request crosses."]
foreach check {setup hold} {
  dict set empty_reasons "port_to_port $check" "no path. No input port reaches an output port without\
    a register between them."
  if {[llength $scan_unselected]} {
    dict set empty_reasons "port_to_part $check" "no path. The partitions' functional inputs are\
      registered at the top level and the resets are crossings. The scan inputs reach only SI pins,\
      whose checks are disabled while the mode holds SE at 0."
  }
}

# Worst path of each class
set class_lines {}
set class_reports {}
set missing_classes {}
foreach class $classes {
  foreach delay {max min} check {setup hold} {
    set path [class_path $class $delay]
    if {![llength $path]} {
      lappend class_lines [format "PATHCLASS %-12s %-4s %-5s %s %s %s" $class $corner $check none none none]
      if {[dict exists $empty_reasons "$class $check"]} {
        lappend class_reports "$class $check: [dict get $empty_reasons "$class $check"]"
      } else {
        lappend missing_classes "$class $check"
        lappend class_reports "$class $check: no path found"
      }
      continue
    }
    lassign $path slack start end start_pin end_pin
    lappend class_lines [format "PATHCLASS %-12s %-4s %-5s %.1f %s %s" $class $corner $check $slack $start $end]
    set from [expr {[get_property $start_pin is_port] ? $start_pin : [get_property $start_pin instance]}]
    set text [captured report_checks -from $from -to $end_pin -path_delay $delay -format full_clock \
      -digits 1]
    if {[string trim $text] eq "" || [string first "slack" $text] < 0} {
      lappend missing_classes "$class $check (no report)"
    }
    set constraint [path_constraint $text]
    lappend class_reports "$class $check: [format %.1f $slack] ps against $constraint\n$text"
  }
}

# Each kind of crossing on its own
foreach {kind options} [crossing_kinds] {
  set path [worst_path $options max crossing_path]
  if {![llength $path]} {
    lappend class_reports "crossing setup, $kind: no path"
    continue
  }
  lassign $path slack start end start_pin end_pin
  set from [expr {[get_property $start_pin is_port] ? $start_pin : [get_property $start_pin instance]}]
  set text [captured report_checks -from $from -to $end_pin -path_delay max -format full -digits 1]
  lappend class_reports [format "crossing setup, %s: %.1f ps against %s, from %s to %s" $kind $slack \
    [path_constraint $text] $start $end]
}

# ----------------------------------------------------------------------------
# Partition port groups
# ----------------------------------------------------------------------------

# Register-to-register paths through each group of partition ports, over the
# four copies.
set port_groups [measure_setting PORT_GROUPS {kr kr_* pt pt_* smp smp_* cfg cfg_* st st_*}]
set port_lines {}
foreach {group pattern} $port_groups {
  set pins {}
  foreach partition $partitions {
    set pins [concat $pins [get_pins -quiet $partition/$pattern]]
  }
  if {![llength $pins]} {
    lappend missing_classes "port group $group (no pin matches $pattern)"
    continue
  }
  foreach delay {max min} check {setup hold} {
    set path [worst_path [list -through $pins] $delay same_clock]
    if {![llength $path]} {
      lappend port_lines [format "PORTPATH %-4s %-4s %-5s none" $group $corner $check]
      lappend missing_classes "port group $group $check"
      continue
    }
    lassign $path slack start end
    lappend port_lines [format "PORTPATH %-4s %-4s %-5s %.1f" $group $corner $check $slack]
    lappend class_reports "port group $group $check: [format %.1f $slack] ps from $start to $end"
  }
}

# Paths report
set paths [open $paths_file w]
foreach line [concat $class_lines $port_lines] {
  puts $line
  puts $paths $line
}
puts $paths ""
puts $paths "Flat timing of $top_design by path class, corner $corner, clocks $clock_mode"
puts $paths "netlists   $top_netlist $part_netlist"
puts $paths "parasitics $top_spef $part_spef"
puts $paths "constraints $sdc_file"
puts $paths $scan_summary
foreach text $class_reports {
  puts $paths ""
  puts $paths [string trimright $text]
}
close $paths
puts "path classes in $paths_file"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach missing $missing_classes {
  puts "FLAT PATHS FAIL corner $corner: $missing"
}

# The mode must decide the SE pin of every scan flop, and a run that finds
# no scan flop has checked nothing.
set scan_failed [expr {$scan_flops == 0 || [llength $scan_unset] > 0}]
if {$scan_flops == 0} {
  puts "FLAT SCAN FAIL corner $corner: no register matches the scan cells $scan_cells"
}
if {[llength $scan_unset]} {
  puts "FLAT SCAN FAIL corner $corner: [llength $scan_unset] scan flops have SE at no constant,\
    first [lrange $scan_unset 0 2]"
}

set failed [expr {$setup_wns < 0 || $hold_wns < 0 || [llength $missing_classes] > 0 || $scan_failed}]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
set line [format "FLAT TIMING %s corner %s clocks %s: setup WNS %.2f ps, hold WNS %.2f ps" $verdict \
  $corner $clock_mode $setup_wns $hold_wns]
puts $line
puts $report $line
close $report
puts "report in $report_file"
exit $failed
