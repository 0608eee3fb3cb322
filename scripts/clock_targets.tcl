# ----------------------------------------------------------------------------
# clock_targets.tcl: clock, hold-buffer and Vt targets of both levels
# ----------------------------------------------------------------------------

set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
if {![info exists ::env(SDC)] || $::env(SDC) eq ""} {
  set ::env(SDC) constraints/hge_top_$mode.sdc
}
set ::env(CLOCKS) propagated

# ----------------------------------------------------------------------------
# Clock slew limits
# ----------------------------------------------------------------------------

# The constraints' own set_max_transition -clock_path is recorded on its way
# to the timer, so that the limit is known by value and by clock.
set clock_slew_limits {}
proc record_clock_slew_limit {args} {
  global clock_slew_limits
  set at [lsearch -exact $args -clock_path]
  if {$at < 0} return
  set words [lreplace $args $at $at]
  foreach word {-rise -fall -data_path} {
    set words [lsearch -all -inline -not -exact $words $word]
  }
  lassign $words limit objects
  foreach clock [get_clocks -quiet $objects] {
    dict set clock_slew_limits [get_full_name $clock] $limit
  }
}
rename set_max_transition measure_set_max_transition
proc set_max_transition {args} {
  record_clock_slew_limit {*}$args
  uplevel 1 [list measure_set_max_transition {*}$args]
}

source scripts/flat_design.tcl

set clock_name      [measure_setting CLOCK clk]
set max_insertion   [measure_setting MAX_INSERTION 640]
set max_skew        [measure_setting MAX_SKEW 120]
set max_tap_spread  [measure_setting MAX_TAP_SPREAD 15]
set max_hold_share  [measure_setting MAX_HOLD_SHARE 7]
set max_slvt_share  [measure_setting MAX_SLVT_SHARE 25]
set hold_pattern    [measure_setting HOLD_PATTERN hold*]
set slew_sdcs       [measure_setting SLEW_SDCS [glob -nocomplain constraints/*.sdc]]
set report_file     [measure_setting REPORT build/measure/clock_targets_${mode}_$corner.rpt]

# Groups of targets to judge: clock, slew, hold, vt, or all
set checks [split [measure_setting CHECKS all] ", "]
proc wanted {group} {
  global checks
  expr {"all" in $checks || $group in $checks}
}
foreach group $checks {
  if {$group ni {all clock slew hold vt}} {
    measure_error "CHECKS names an unknown group $group"
  }
}

set failures 0
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Clock targets of $top_design, corner $corner, mode $mode"
puts $report "netlists   $top_netlist $part_netlist"
puts $report "parasitics $top_spef $part_spef"
puts $report "constraints $sdc_file"
puts $report ""

proc verdict {passed name figure} {
  global failures report
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { incr failures }
  set line [format "%s %-22s %s" $word $name $figure]
  puts $line
  puts $report $line
}

proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Level of an instance or pin: the partition it lies in, or top
proc level_of {name} {
  global partitions
  set head [lindex [split $name /] 0]
  if {$head in $partitions} { return $head }
  return top
}

if {$mode eq "func" && [wanted clock]} {

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Latency is the late arrival of the rising edge at each flop and SRAM clock
# pin, derates included. Clock gates and other latches are no sinks.
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  measure_error "$sdc_file defines no clock $clock_name"
}
set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
if {[llength $sinks] == 0} {
  measure_error "clock $clock_name reaches no register"
}

set latency {}
set level_latency {}
set flop_latency {}
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} {
    measure_error "no arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  dict set latency $name $late
  dict lappend level_latency [level_of $name] $late
  if {![get_property [get_property $pin instance] is_memory]} {
    lappend flop_latency $late
  }
}

set ranked [lsort -real -stride 2 -index 1 $latency]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
set skew [expr {$latest - $earliest}]

puts $report [format "%-8s %7s %9s %9s %9s" level sinks "min ps" "mean ps" "max ps"]
foreach level [lsort -dictionary [dict keys $level_latency]] {
  set values [dict get $level_latency $level]
  puts $report [format "%-8s %7d %9.1f %9.1f %9.1f" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
puts $report ""
puts $report [captured report_clock_skew -setup -clock $clock -digits 1]
puts $report [captured report_clock_skew -hold -clock $clock -digits 1]

# The SRAM clock pins are planned to arrive early, so the skew among flops
# alone is printed beside the judged figure.
note [format "skew among flops alone %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$flop_latency] - [tcl::mathfunc::min {*}$flop_latency]}]]

set treed [expr {[llength $untreed] == 0}]
if {!$treed} {
  note "no clock tree in [join $untreed {, }], so its latencies are those of an unbuffered net"
}
verdict [expr {$treed && $latest <= $max_insertion}] "insertion delay" \
  [format "%s max %.1f ps (limit %s) at %s, %d sinks" $corner $latest $max_insertion $latest_pin \
    [llength $sinks]]
verdict [expr {$treed && $skew <= $max_skew}] "skew" \
  [format "%s %.1f ps (limit %s) from %s (%.1f) to %s (%.1f)" $corner $skew $max_skew $earliest_pin \
    $earliest $latest_pin $latest]

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------

# The tap is the partition's clock pin. Its arrival is taken at the leaf pins
# that the pin drives inside the partition, the first point the timer sees.
set taps {}
foreach partition $partitions {
  set net [get_nets -quiet $partition/clk]
  set arrival ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late] && ($arrival eq "" || $late > $arrival)} {
      set arrival $late
    }
  }
  if {$arrival eq ""} {
    measure_error "no arrival behind $partition/clk"
  }
  dict set taps $partition $arrival
}
set tap_values [dict values $taps]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]
verdict [expr {$treed && $tap_spread <= $max_tap_spread}] "partition taps" \
  [format "%s spread %.1f ps (limit %s): %s" $corner $tap_spread $max_tap_spread \
    [join [lmap {partition arrival} $taps { format "%s %.1f" $partition $arrival }] ", "]]

}

# ----------------------------------------------------------------------------
# Clock-tree slew
# ----------------------------------------------------------------------------

# Every leaf pin that the clock reaches, buffers, gates, muxes and register
# clock pins alike, is held to the limit of its clock.
proc clock_slew_check {} {
  global slew_sdcs clock_slew_limits mode corner sdc_file report
  set limiting_sdcs {}
  foreach file $slew_sdcs {
    set channel [open [require_file $file]]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
      lappend limiting_sdcs $file
    }
  }
  if {![llength $limiting_sdcs]} {
    note "INFO clock slew: no constraint file sets set_max_transition -clock_path, so no limit applies"
    return
  }
  if {![dict size $clock_slew_limits]} {
    verdict 0 "clock slew" "$mode $corner: [join $limiting_sdcs {, }] set a clock-path limit that $sdc_file does not"
    return
  }

  set over 0
  set checked 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} continue
    set limit ""
    foreach pin_clock [get_property $pin clocks] {
      set name [get_full_name $pin_clock]
      if {[dict exists $clock_slew_limits $name]} {
        set value [dict get $clock_slew_limits $name]
        if {$limit eq "" || $value < $limit} { set limit $value }
      }
    }
    if {$limit eq ""} continue
    incr checked
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
      puts $report [format "over %-60s %7.1f ps (limit %s)" [get_full_name $pin] $slew $limit]
    }
  }
  verdict [expr {$checked > 0 && $over == 0}] "clock slew" \
    [format "%s %s worst %.1f ps at %s, %d of %d clock pins over %s" $mode $corner $worst $worst_pin \
      $over $checked $clock_slew_limits]
}

if {[wanted slew]} {
  clock_slew_check
}

# ----------------------------------------------------------------------------
# Hold buffers and threshold flavours
# ----------------------------------------------------------------------------

# Hold repair names its buffers by a pattern of its own (HOLD_PATTERN, matched
# on the instance's own name; the router's repair writes hold<N>). Shares
# count standard cells, not macros, taps, fillers or decaps. The partition is
# counted on one copy, since all copies share one netlist.
set physical_only {TAPCELL_* FILLER* DECAP*}
if {$mode eq "func" && ([wanted hold] || [wanted vt])} {
  set counted_levels [list top [lindex $partitions 0]]
  set cell_count {}
  set cell_area  {}
  set hold_count {}
  set hold_area  {}
  set slvt_count {}
  foreach level $counted_levels {
    foreach key {cell_count cell_area hold_count hold_area slvt_count} {
      dict set $key $level 0
    }
  }
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    set level [level_of $name]
    if {$level ni $counted_levels} continue
    if {[get_property $cell liberty_cell] eq ""} continue
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set master [get_property $cell ref_name]
    if {[llength [lmap pattern $physical_only { if {![string match $pattern $master]} continue }]]} continue
    set area [get_property $cell area]
    dict incr cell_count $level
    dict set cell_area $level [expr {[dict get $cell_area $level] + $area}]
    if {[string match $hold_pattern [lindex [split $name /] end]]} {
      dict incr hold_count $level
      dict set hold_area $level [expr {[dict get $hold_area $level] + $area}]
    }
    if {[string match *_ASAP7_75t_SL $master]} {
      dict incr slvt_count $level
    }
  }
  foreach level $counted_levels {
    set design [expr {$level eq "top" ? $top_design : $part_design}]
    set cells [dict get $cell_count $level]
    if {$cells == 0} {
      measure_error "no standard cells found in $design"
    }
    set hold_share [expr {100.0 * [dict get $hold_area $level] / [dict get $cell_area $level]}]
    set slvt_share [expr {100.0 * [dict get $slvt_count $level] / $cells}]
    if {[wanted hold]} {
      verdict [expr {$hold_share < $max_hold_share}] "hold buffers $design" \
        [format "%.2f %% of cell area (limit %s %%): %d cells named %s, %.1f of %.1f um2" $hold_share \
          $max_hold_share [dict get $hold_count $level] $hold_pattern [dict get $hold_area $level] \
          [dict get $cell_area $level]]
    }
    if {[wanted vt]} {
      verdict [expr {$slvt_share <= $max_slvt_share}] "SLVT cells $design" \
        [format "%.2f %% of cells (limit %s %%): %d of %d" $slvt_share $max_slvt_share \
          [dict get $slvt_count $level] $cells]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set word [expr {$failures ? "FAIL" : "PASS"}]
note "CLOCK TARGETS $word mode $mode corner $corner: $failures failed"
close $report
puts "report in $report_file"
exit [expr {$failures ? 1 : 0}]
