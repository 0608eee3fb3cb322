# ----------------------------------------------------------------------------
# htree_report.tcl: H-tree arrivals and SRAM clock lead, flat
# ----------------------------------------------------------------------------

source scripts/flat_design.tcl

if {$clock_mode ne "propagated" || [llength $untreed]} {
  measure_error "the H-tree report needs both levels with their trees and propagated clocks"
}

set report_file [measure_setting REPORT build/measure/htree_$corner.rpt]
set clock_name  [measure_setting CLOCK clk]
set tree_prefix [measure_setting TREE_PREFIX htree_]
set tap_limit   [measure_setting MAX_TAP_SPREAD 15]
set clock       [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  measure_error "$sdc_file defines no clock $clock_name"
}

set points {}
set failures {}

proc late_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} { return "" }
  return $late
}

proc early_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $early]} { return "" }
  return $early
}

proc add_point {name pin} {
  global points failures
  if {$pin eq ""} {
    lappend failures "$name: no such pin"
    return
  }
  set late [late_arrival $pin]
  if {$late eq ""} {
    lappend failures "$name: no arrival at [get_full_name $pin]"
    return
  }
  dict set points $name [list $late [early_arrival $pin] [get_full_name $pin]]
}

proc tree_output {instance} {
  get_pins -quiet $instance/Y
}

# ----------------------------------------------------------------------------
# Trunk, bars and taps
# ----------------------------------------------------------------------------

foreach {name instance} [list root root centre centre bar_lower lower bar_upper upper] {
  add_point $name [tree_output $tree_prefix$instance]
}

# A partition tap is read at the first leaf pin behind the partition's clock
# pin, the first point of that net that the timer sees.
foreach partition $partitions {
  set tap ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    if {$tap eq "" || [late_arrival $pin] > [late_arrival $tap]} {
      set tap $pin
    }
  }
  add_point tap_$partition $tap
}

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

# Each local tree starts at its tap buffer on a bar. Its delay chain, named
# after the tap's net, ends where the tree builder's tree begins.
set local_buffers [lsort [lmap cell [get_cells -quiet ${tree_prefix}local_*] { get_full_name $cell }]]
if {[llength $local_buffers] != 4} {
  lappend failures "found [llength $local_buffers] local tap buffers ${tree_prefix}local_*, expected 4"
}
foreach buffer $local_buffers {
  set name [string range $buffer [string length $tree_prefix] end]
  set output [tree_output $buffer]
  add_point $name $output
  if {$output eq ""} continue
  set net [get_full_name [get_nets -of_objects $output]]
  set stages [lsort -dictionary [lmap cell [get_cells -quiet ${net}_delay*] { get_full_name $cell }]]
  if {[llength $stages]} {
    add_point ${name}_chain [tree_output [lindex $stages end]]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The lead of an SRAM is the mean late arrival at the clock pins of the
# registers that drive its inputs, less the late arrival at its own clock pin.
set leads {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || ![get_property $cell is_memory]} continue
  set clock_pin ""
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    } else {
      lappend inputs $pin
    }
  }
  set name [get_full_name $cell]
  if {$clock_pin eq "" || ![llength $inputs]} {
    lappend failures "SRAM $name: no clock pin or no inputs"
    continue
  }
  set driving {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} continue
    set late [late_arrival $start]
    if {$late ne ""} {
      lappend driving $late
    }
  }
  set sram_arrival [late_arrival $clock_pin]
  if {![llength $driving] || $sram_arrival eq ""} {
    lappend failures "SRAM $name: no arrival at its clock pin or its driving registers"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$driving] / double([llength $driving])}]
  set level [expr {[lindex [split $name /] 0] in $partitions ? $part_design : "top"}]
  dict lappend leads $level [list $name [expr {$mean - $sram_arrival}] $sram_arrival $mean [llength $driving]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set taps [lmap partition $partitions {
  if {![dict exists $points tap_$partition]} continue
  lindex [dict get $points tap_$partition] 0
}]
if {[llength $taps] == [llength $partitions]} {
  set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
} else {
  set tap_spread ""
  lappend failures "tap spread: not every partition tap has an arrival"
}

file mkdir [file dirname $report_file]
set report [open $report_file w]

dict for {name values} $points {
  set line [format "HTREE %-22s %-4s %.1f" $name $corner [lindex $values 0]]
  puts $line
  puts $report $line
}
if {$tap_spread ne ""} {
  set line [format "HTREE %-22s %-4s %.1f" tap_spread $corner $tap_spread]
  puts $line
  puts $report $line
}
foreach level [lsort [dict keys $leads]] {
  set values [lmap entry [dict get $leads $level] { lindex $entry 1 }]
  set line [format "SRAMLEAD %-8s %-4s min %.1f mean %.1f max %.1f over %d" $level $corner \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
  puts $line
  puts $report $line
}

puts $report ""
puts $report "H-tree of $top_design, corner $corner, clock $clock_name"
puts $report "netlists   $top_netlist $part_netlist"
puts $report "parasitics $top_spef $part_spef"
puts $report "constraints $sdc_file"
puts $report "Arrivals are of the rising edge with derates, late (the HTREE figure) and early."
puts $report ""
puts $report [format "%-22s %9s %9s  %s" point "late ps" "early ps" pin]
dict for {name values} $points {
  lassign $values late early pin
  puts $report [format "%-22s %9.1f %9s  %s" $name $late \
    [expr {$early eq "" ? "-" : [format %.1f $early]}] $pin]
}
if {$tap_spread ne ""} {
  puts $report ""
  puts $report [format "tap spread %.1f ps, planned at most %s ps" $tap_spread $tap_limit]
}

puts $report ""
puts $report [format "%-60s %8s %9s %9s %5s" "SRAM" "lead ps" "clock ps" "regs ps" regs]
foreach level [lsort [dict keys $leads]] {
  foreach entry [lsort -real -index 1 [dict get $leads $level]] {
    lassign $entry name lead sram_arrival mean count
    puts $report [format "%-60s %8.1f %9.1f %9.1f %5d" $name $lead $sram_arrival $mean $count]
  }
}

foreach failure $failures {
  puts "HTREE FAIL corner $corner: $failure"
  puts $report "HTREE FAIL corner $corner: $failure"
}
set word [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "HTREE REPORT $word corner $corner: [dict size $points] points, [llength $failures] not measured"
puts $report "HTREE REPORT $word corner $corner: [dict size $points] points, [llength $failures] not measured"
close $report
puts "report in $report_file"
exit [expr {[llength $failures] ? 1 : 0}]
