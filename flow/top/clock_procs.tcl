# ----------------------------------------------------------------------------
# clock_procs.tcl: tree cells, arrivals and register queries
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------

# Places a FIRM buffer centred as near the point (um) as the rows allow,
# clear of fixed and firm cells. Ties go toward the die's centre line, and a
# cell west of it is flipped, so that its pins mirror those of its east twin.
proc place_tree_buffer {name master_name x y} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set width  [$master getWidth]
  set height [$master getHeight]
  set die    [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set want_x [expr {round($x * $dbu) - $width / 2}]
  set want_y [expr {round($y * $dbu)}]
  set toward [expr {$want_x < $middle ? 1 : -1}]

  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_box [$row getBBox]
    if {$want_y < $row_y || $want_y >= $row_y + $height} continue
    set site  [$row getSpacing]
    set start [expr {$row_x + round(double($want_x - $row_x) / $site) * $site}]
    set taken [fixed_spans $row_y [expr {$row_y + $height}]]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * $toward * (($step + 1) / 2) * $site}]
      set left [expr {$start + $offset}]
      if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} continue
      if {![span_free $taken $left [expr {$left + $width}]]} continue
      set orient [$row getOrient]
      if {$left + $width < $middle} {
        set orient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
      }
      place_inst -name $name -cell $master_name -status FIRM -orientation $orient \
        -location [list [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}]]
      return [$block findInst $name]
    }
  }
  error "place_tree_buffer: no free site for $name near ($x $y)"
}

# Spans along x of the fixed and firm instances (taps, macros, tree cells)
# that overlap a row
proc fixed_spans {y1 y2} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    lappend spans [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc span_free {spans x1 x2} {
  foreach span $spans {
    lassign $span left right
    if {$right > $x1 && $left < $x2} { return 0 }
  }
  return 1
}

proc connect_tree {net inst pin} {
  [$inst findITerm $pin] connect $net
}

# New clock net driven by the buffer's output
proc tree_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival (ps) of the clock's rising edge at a pin, at one corner
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { error "clock_arrival: no rising $clock at $pin" }
  set fields [string range $text [expr {$at + [string length $head]}] end]
  if {[scan $fields {%f:%f} early late] != 2} { error "clock_arrival: no time at $pin" }
  return $late
}

# Arrival at each partition clock pin at each corner, with the spread, in a
# report file and the log. A spread over the limit stops the stage.
proc report_tap_arrivals {iterms file limit} {
  set out [open $file w]
  puts $out [format "%-12s %10s %10s" tap {*}[lmap corner $::timing_corners { format "%s (ps)" $corner }]]
  set spreads {}
  foreach corner $::timing_corners {
    dict set low $corner 1e9
    dict set high $corner -1e9
  }
  foreach iterm $iterms {
    set name [iterm_name $iterm]
    set times {}
    foreach corner $::timing_corners {
      set time [clock_arrival $name $corner]
      lappend times $time
      dict set low  $corner [expr {min([dict get $low $corner], $time)}]
      dict set high $corner [expr {max([dict get $high $corner], $time)}]
    }
    puts $out [format "%-12s %10.1f %10.1f" $name {*}$times]
    puts [format "htree: tap %-12s %s" $name [join [lmap corner $::timing_corners time $times {
      format "%s %.1f ps" $corner $time }] ", "]]
  }
  set worst 0.0
  set spread_line {}
  foreach corner $::timing_corners {
    set spread [expr {[dict get $high $corner] - [dict get $low $corner]}]
    set worst [expr {max($worst, $spread)}]
    lappend spread_line [format %10.1f $spread]
  }
  puts $out [format "%-12s %s" spread [join $spread_line " "]]
  puts $out [format "limit        %10.1f" $limit]
  close $out
  puts [format "htree: tap spread %.1f ps, limit %.1f ps" $worst $limit]
  if {$worst > $limit} {
    error "htree: partition taps spread by [format %.1f $worst] ps, over the limit of $limit ps"
  }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# Registers whose outputs reach the pins through buffers and gates
proc registers_driving {iterms {depth 12}} {
  set found {}
  set seen  {}
  set front $iterms
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend next $input }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Registers that the pins' outputs reach through buffers and gates
proc registers_driven {iterms {depth 12}} {
  set found {}
  set seen  {}
  set front $iterms
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next $output }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Clock input of a register or macro
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  foreach name {CLK clk CK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} { return $iterm }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Tree walks
# ----------------------------------------------------------------------------

# Loads below a clock net, through the tree's buffers and inverters: register
# clock pins, clock gates and macro clock pins, as lists in a dict
proc tree_loads {net} {
  set found [dict create registers {} gates {} macros {} buffers {}]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          dict lappend found macros $iterm
        } elseif {[string match ICG* [$master getName]]} {
          dict lappend found gates $inst
        } elseif {[is_register $inst]} {
          dict lappend found registers $iterm
        } else {
          dict lappend found buffers $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Output net of a clock gate
proc gated_net {gate} {
  [$gate findITerm GCLK] getNet
}

# Groups of register clock pins no wider than the span (um) on either axis.
# A group is cut on its longer axis at the widest gap between neighbouring
# registers, keeping an eighth of them or more on each side.
proc register_groups {iterms span} {
  set points [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm [microns $x] [microns $y]
  }]
  set open_groups [list $points]
  set groups {}
  while {[llength $open_groups]} {
    set points [lindex $open_groups 0]
    set open_groups [lrange $open_groups 1 end]
    set xs [lsort -real [lmap point $points { lindex $point 1 }]]
    set ys [lsort -real [lmap point $points { lindex $point 2 }]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($width, $height) <= $span || [llength $points] < 8} {
      lappend groups [lmap point $points { lindex $point 0 }]
      continue
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set count  [llength $sorted]
    set first  [expr {$count / 8}]
    set cut    $first
    set widest -1.0
    for {set index $first} {$index <= $count - $first} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    lappend open_groups [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $groups
}

# Copies a clock gate for each group of its registers beyond the first. The
# group nearest the gate keeps it. Each copy stands at the centre of its group,
# shares the gate's enable and test enable, and takes its clock from the tap
# of its own row of the die on the side of the gate's tap. Returns the copies.
proc split_gate {gate groups tap} {
  set block [ord::get_db_block]
  lassign [$gate getLocation] gate_x gate_y
  set centres {}
  set nearest 0
  set best {}
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {round($x / [llength $group])}]
    set y [expr {round($y / [llength $group])}]
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest [llength $centres]
    }
    lappend centres [list $x $y]
  }

  set copies {}
  set index -1
  foreach group $groups centre $centres {
    incr index
    if {$index == $nearest} continue
    set name [$gate getName]_group$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [row_tap $copy $tap]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend copies $copy
  }
  return $copies
}

# Mean late arrival over up to count pins spread evenly through the list
proc mean_arrival {iterms corner {count 48}} {
  set total [llength $iterms]
  if {$total == 0} { return "" }
  set step [expr {max(1, $total / $count)}]
  set sum 0.0
  set taken 0
  for {set index 0} {$index < $total} {incr index $step} {
    set sum [expr {$sum + [clock_arrival [iterm_name [lindex $iterms $index]] $corner]}]
    incr taken
  }
  expr {$sum / $taken}
}

# Clock tree delay inside a block from its slow timing view (ps); 0 for a
# view written before the block's tree.
proc view_insertion {file pin} {
  set in [open $file]
  set text [read $in]
  close $in
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { set start [string first "pin ($pin)" $text] }
  if {$start < 0} { return 0.0 }
  set at [string first max_clock_tree_path $text $start]
  if {$at < 0} { return 0.0 }
  set worst 0.0
  foreach edge {cell_rise cell_fall} {
    set found [string first $edge $text $at]
    if {[regexp -start $found {values\s*\(\s*"([-0-9.eE+]+)} $text -> value]} {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# One buffer more between a driver and its loads, beside the driver. Loads
# whose instance or master matches one of the patterns stay. Returns the buffer's output net,
# which takes the other loads.
proc add_delay_stage {net master name {keep ""}} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set loads  {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![keep_load [$iterm getInst] $keep]} {
      lappend loads $iterm
    }
  }
  set box [$driver getBBox]
  place_inst -name $name -cell $master -status PLACED \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set inst [$block findInst $name]
  set out  [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return $out
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# End buffer of the H-tree that drives a partition clock pin
proc htree_end_of {iterm} {
  net_driver [$iterm getNet]
}


proc tree_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match htree_* [$inst getName]]} continue
    set inst
  }
}

# Area of the standard cells, without fill and taps (um2)
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Tap whose tree holds the net: followed up through buffers and chain cells
proc tap_of_net {net taps} {
  set names [lmap tap $taps { $tap getName }]
  while {[lsearch -exact $names [$net getName]] < 0} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match htree_* [$driver getName]]} {
      error "tap_of_net: [$net getName] is below none of the taps"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || $input eq ""} { set input [$driver findITerm CLK] }
    set net [$input getNet]
  }
  return $net
}

# Last net of the delay chain at the root of a tree: the net below which the
# tree builder's buffers start
proc chain_end {net keep} {
  while 1 {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [keep_load [$iterm getInst] $keep]} continue
      $iterm getInst
    }]
    if {[llength $loads] != 1 || ![string match *_delay* [[lindex $loads 0] getName]]} {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

# Local tap in the row of the die where an instance stands, on the side of
# the tap given
proc row_tap {inst tap} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set row [expr {$y < [[$block getDieArea] yMax] / 2 ? "lower" : "upper"}]
  regexp {_(west|east)$} [$tap getName] match side
  $block findNet clock_local_${row}_$side
}

# Local tap whose driver stands nearest the instance
proc nearest_tap {inst taps} {
  lassign [$inst getLocation] x y
  set best ""
  foreach tap $taps {
    lassign [[net_driver $tap] getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# Tap of the register clocked most often among those given
proc register_tap {registers taps} {
  set leaves {}
  foreach register $registers {
    set clock_pin [clock_iterm $register]
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} continue
    dict incr leaves [[$clock_pin getNet] getName]
  }
  if {![dict size $leaves]} { error "register_tap: no clocked register" }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  tap_of_net [[ord::get_db_block] findNet $leaf] $taps
}


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Arrivals over both levels: partition pins, the top's registers by tap and
# gate, SRAM clock pins against their registers, and the spread of all sinks
proc report_clock_tree {file partition_taps local_taps gates sram_clocks target {prepare ""}} {
  set out [open $file w]
  set view_dir [dict get $::block_views $::partition_master]
  foreach corner $::timing_corners {
    dict set inside $corner [view_insertion $view_dir/${::partition_master}_$corner.lib $::partition_clock_pin]
  }
  set estimated [expr {[dict get $inside slow] <= 0.0}]
  puts $out [format "partition insertion inside %.1f ps at SS, %.1f ps at FF%s" \
    [dict get $inside slow] [dict get $inside fast] \
    [expr {$estimated ? " (placed view: the pin's latency stands for its registers)" : " (timing views)"}]]
  puts $out [format "target arrival at the top's registers %.1f ps at SS" $target]
  puts $out ""
  puts $out [format "%-44s %8s %8s %8s %8s %6s" group "SS min" "SS max" "FF min" "FF max" count]
  set all_low  [dict create slow 1e9 fast 1e9]
  set all_high [dict create slow -1e9 fast -1e9]
  set rows {}
  foreach iterm $partition_taps {
    set name [iterm_name $iterm]
    set line [format "%-44s" "$name + inside"]
    foreach corner $::timing_corners {
      if {$prepare ne ""} { {*}$prepare $corner }
      set time [expr {[clock_arrival $name $corner] + [dict get $inside $corner]}]
      append line [format " %8.1f %8.1f" $time $time]
      dict set all_low $corner [expr {min([dict get $all_low $corner], $time)}]
      dict set all_high $corner [expr {max([dict get $all_high $corner], $time)}]
    }
    puts $out "$line [format %6d 1]"
  }
  set groups {}
  foreach tap $local_taps {
    lappend groups [$tap getName] [dict get [tree_loads $tap] registers]
  }
  foreach gate $gates {
    lappend groups [$gate getName] [dict get [tree_loads [gated_net $gate]] registers]
  }
  set apb [[[ord::get_db_block] findBTerm pclk] getNet]
  foreach {name registers} $groups {
    if {![llength $registers]} continue
    set line [format "%-44s" $name]
    foreach corner $::timing_corners {
      set low 1e9
      set high -1e9
      foreach iterm $registers {
        set time [clock_arrival [iterm_name $iterm] $corner]
        set low  [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
      }
      append line [format " %8.1f %8.1f" $low $high]
      dict set all_low $corner [expr {min([dict get $all_low $corner], $low)}]
      dict set all_high $corner [expr {max([dict get $all_high $corner], $high)}]
    }
    puts $out "$line [format %6d [llength $registers]]"
  }
  dict for {name entry} $sram_clocks {
    lassign $entry iterm
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal] || $pin eq $iterm} continue
      set pin
    }]
    set registers [lmap register [registers_driving $inputs] {
      set pin [clock_iterm $register]
      if {$pin eq "" || [$pin getNet] eq "NULL"} continue
      set pin
    }]
    set line [format "%-44s" $name/clk]
    set leads {}
    foreach corner $::timing_corners {
      set time [clock_arrival [iterm_name $iterm] $corner]
      set mean [mean_arrival $registers $corner]
      lappend leads [expr {$mean - $time}]
      append line [format " %8.1f %8.1f" $time $time]
      dict set all_low $corner [expr {min([dict get $all_low $corner], $time)}]
      dict set all_high $corner [expr {max([dict get $all_high $corner], $time)}]
    }
    puts $out "$line [format %6d 1]  ahead of its [llength $registers] registers by [join [lmap lead $leads { format %.1f $lead }] { / }] ps"
  }
  puts $out ""
  foreach corner $::timing_corners {
    puts $out [format "%-5s insertion %.1f ps at most, skew over both levels %.1f ps" $corner \
      [dict get $all_high $corner] [expr {[dict get $all_high $corner] - [dict get $all_low $corner]}]]
    puts [format "cts: %-5s insertion %.1f ps at most, skew over both levels %.1f ps" $corner \
      [dict get $all_high $corner] [expr {[dict get $all_high $corner] - [dict get $all_low $corner]}]]
  }
  close $out
}

# Worst slacks, the worst ends of each corner, skew and limits. The optional
# command is run with the corner's name before its figures are taken.
proc report_stage_timing {file {prepare ""}} {
  set out [open $file w]
  puts $out "corners $::timing_corners"
  set summary {}
  foreach corner $::timing_corners delay {max min} {
    if {$prepare ne ""} { {*}$prepare $corner }
    with_output_to_variable worst { report_worst_slack -$delay -digits 1 }
    with_output_to_variable total { report_tns -$delay -digits 1 }
    lappend summary "[string trim $worst]  [string trim $total]"
  }
  puts $out [join $summary \n]
  foreach corner $::timing_corners {
    if {$prepare ne ""} { {*}$prepare $corner }
    foreach delay {max min} {
      with_output_to_variable ends {
        report_checks -scenes $corner -path_delay $delay -group_path_count 20 -sort_by_slack -format end
      }
      puts $out "\n$corner $delay"
      puts $out $ends
    }
  }
  foreach corner $::timing_corners delay {max min} {
    if {$prepare ne ""} { {*}$prepare $corner }
    with_output_to_variable paths {
      report_checks -scenes $corner -path_delay $delay -group_path_count 3 -fields {slew cap fanout}
    }
    puts $out $paths
  }
  with_output_to_variable skew { report_clock_skew -hold -include_internal_latency }
  with_output_to_variable latency { report_clock_latency -include_internal_latency }
  with_output_to_variable checks { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts $out $skew
  puts $out $latency
  puts $out $checks
  close $out
  foreach line $summary { puts $line }
}

# ----------------------------------------------------------------------------
# Partition timing
# ----------------------------------------------------------------------------

# A placed view has no tree, and its clock pin carries every register's load.
# Its registers are then modelled at the bar end plus the planned insertion at
# SS, and with the top's own registers at FF.
proc placed_partition_model {bar_ends local_taps} {
  set registers {}
  foreach tap $local_taps {
    set registers [concat $registers [dict get [tree_loads $tap] registers]]
  }
  set model [dict create \
    slow [expr {[mean_arrival $bar_ends slow] + $::partition_insertion}] \
    fast [mean_arrival $registers fast 200]]
  puts [format "partition registers modelled at %.1f ps at SS and %.1f ps at FF" \
    [dict get $model slow] [dict get $model fast]]
  return $model
}

# With a placed view the partitions' registers are timed at the modelled
# arrival of one corner at a time: SS for setup, FF for hold.
proc model_partitions {corner} {
  if {!$::placed_view} return
  set_clock_latency [dict get $::partition_model $corner] \
    [get_pins [lmap iterm $::partition_taps { iterm_name $iterm }]]
}

# Port paths between the levels hold by the plan's margin on top of the
# uncertainty, at both ends: the partitions' clock pins and the top's
# registers behind partition outputs.
proc add_port_hold_margin {partition_taps} {
  set outputs {}
  foreach inst [instances_of_master $::partition_master] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
    }
  }
  set clock_pins [lmap inst [registers_driven $outputs] { iterm_name [clock_iterm $inst] }]
  set hold [expr {$::hold_uncertainty + $::port_hold_margin}]
  set_clock_uncertainty -hold $hold [get_pins [lmap iterm $partition_taps { iterm_name $iterm }]]
  set_clock_uncertainty -hold $hold [get_pins $clock_pins]
  puts "$hold ps hold uncertainty on [llength $partition_taps] partition clock pins and [llength $clock_pins] port registers"
}

proc partition_clock_pins {} {
  lmap inst [instances_of_master $::partition_master] { $inst findITerm $::partition_clock_pin }
}

proc local_tap_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach row {lower upper} {
    foreach side {west east} {
      lappend nets [$block findNet clock_local_${row}_$side]
    }
  }
  return $nets
}

# Sets ::placed_view, ::partition_taps and, for a placed view, ::partition_model
proc partition_timing {} {
  set ::partition_taps [partition_clock_pins]
  set view_dir [dict get $::block_views $::partition_master]
  set view_tree [view_insertion $view_dir/${::partition_master}_slow.lib $::partition_clock_pin]
  set ::placed_view [expr {$view_tree <= 0.0}]
  if {$::placed_view} {
    set bar_ends [lmap iterm $::partition_taps { [htree_end_of $iterm] findITerm A }]
    set ::partition_model [placed_partition_model $bar_ends [local_tap_nets]]
  }
  add_port_hold_margin $::partition_taps
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# Adds buffers at a tree's root until the measured arrival (a command that
# returns ps) is within the tolerance of the target. A stage that overshoots
# takes the stronger, faster cell that lands nearest, or is taken out again.
# Returns the new root net, the new cells and the arrival.
proc build_delay_chain {root base measure target tolerance {keep ""}} {
  set block [ord::get_db_block]
  set cells {}
  set arrival [{*}$measure]
  while {$arrival < $target - $tolerance && [llength $cells] < $::delay_chain_limit} {
    set before $arrival
    set name ${base}_delay[llength $cells]
    set root [add_delay_stage $root [lindex $::delay_buffers 0] $name $keep]
    estimate_parasitics -placement
    set arrival [{*}$measure]
    if {$arrival > $target + $tolerance} {
      set inst [$block findInst $name]
      set best [list [lindex $::delay_buffers 0] $arrival]
      foreach master [lrange $::delay_buffers 1 end] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set time [{*}$measure]
        if {abs($time - $target) < abs([lindex $best 1] - $target)} {
          set best [list $master $time]
        }
      }
      if {abs($before - $target) < abs([lindex $best 1] - $target)} {
        set root [remove_delay_stage $inst]
        estimate_parasitics -placement
        set arrival $before
        break
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      estimate_parasitics -placement
      set arrival [lindex $best 1]
    }
    lappend cells $name
  }
  return [list $root $cells $arrival]
}

# Takes a chain buffer out and gives its loads back to its input net
proc remove_delay_stage {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

proc keep_load {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]] || [string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Routed length of the H-tree nets by layer and direction, read from a DEF
proc report_htree_layers {file def_file nets} {
  set in [open $def_file]
  set text [read $in]
  close $in
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "%-20s %-6s %12s %12s" net layer "along x (um)" "along y (um)"]
  foreach net $nets {
    set start [string first "- $net (" $text [string first "\nNETS " $text]]
    if {$start < 0} {
      puts $out [format "%-20s not routed" $net]
      continue
    }
    set end [string first ";" $text $start]
    set body [string range $text $start $end]
    set lengths {}
    foreach {whole layer points} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)((?:\s*\(\s*[-0-9*]+\s+[-0-9*]+(?:\s+[-0-9]+)?\s*\))+)} $body] {
      set last {}
      foreach {all x y} [regexp -all -inline {\(\s*([-0-9*]+)\s+([-0-9*]+)} $points] {
        if {[llength $last]} {
          lassign $last last_x last_y
          if {$x eq "*"} { set x $last_x }
          if {$y eq "*"} { set y $last_y }
          dict set lengths $layer x [expr {[dict_get0 $lengths $layer x] + abs($x - $last_x) / double($dbu)}]
          dict set lengths $layer y [expr {[dict_get0 $lengths $layer y] + abs($y - $last_y) / double($dbu)}]
        } else {
          if {$x eq "*" || $y eq "*"} continue
        }
        set last [list $x $y]
      }
    }
    dict for {layer both} $lengths {
      puts $out [format "%-20s %-6s %12.1f %12.1f" $net $layer [dict get $both x] [dict get $both y]]
    }
  }
  close $out
}

proc dict_get0 {dict args} {
  if {[dict exists $dict {*}$args]} { return [dict get $dict {*}$args] }
  return 0.0
}
