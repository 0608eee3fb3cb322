# ----------------------------------------------------------------------------
# spares.tcl: spare cell groups, their places and ties
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Registers and density
# ----------------------------------------------------------------------------

proc is_spare {inst} {
  string match "${::spare_prefix}*" [$inst getName]
}

proc is_register_master {name} {
  foreach pattern $::spare_register_masters {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of the level other than spares, as {name x y} in um
proc level_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] || ![is_register_master [[$inst getMaster] getName]]} continue
    lappend found [list [$inst getName] {*}[instance_center $inst]]
  }
  return $found
}

# Free row area of each bin in um2, as a dict of {column row} to area. Rows
# count where no macro, blockage or region lies over them.
proc free_row_area {bin} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set ::spare_origin [list [microns [$core xMin]] [microns [$core yMin]]]
  set closed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend closed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend closed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    }
  }
  lassign $::spare_origin x0 y0
  set area {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [microns [$box yMin]]
    set top    [microns [$box yMax]]
    set middle [expr {($bottom + $top) / 2}]
    set spans [list [list [microns [$box xMin]] [microns [$box xMax]]]]
    foreach rect $closed {
      lassign $rect cx1 cy1 cx2 cy2
      if {$middle < $cy1 || $middle > $cy2} continue
      set kept {}
      foreach span $spans {
        lassign $span left right
        if {$cx2 <= $left || $cx1 >= $right} { lappend kept $span; continue }
        if {$cx1 > $left}  { lappend kept [list $left $cx1] }
        if {$cx2 < $right} { lappend kept [list $cx2 $right] }
      }
      set spans $kept
    }
    set line [expr {int(floor(($middle - $y0) / $bin))}]
    foreach span $spans {
      lassign $span left right
      for {set column [expr {int(floor(($left - $x0) / $bin))}]} \
          {$x0 + $column * $bin < $right} {incr column} {
        set low  [expr {max($left,  $x0 + $column * $bin)}]
        set high [expr {min($right, $x0 + ($column + 1) * $bin)}]
        if {$high > $low} {
          set key [list $column $line]
          set before [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
          dict set area $key [expr {$before + ($high - $low) * ($top - $bottom)}]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [instance_center $inst] x y
    set key [list [expr {int(floor(($x - $x0) / $bin))}] [expr {int(floor(($y - $y0) / $bin))}]]
    if {![dict exists $area $key]} continue
    dict set area $key [expr {[dict get $area $key] - [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc bin_center {key bin} {
  lassign $::spare_origin x0 y0
  lassign $key column line
  list [expr {$x0 + ($column + 0.5) * $bin}] [expr {$y0 + ($line + 0.5) * $bin}]
}

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# Register count of each bin
proc register_bins {registers bin} {
  lassign $::spare_origin x0 y0
  set counts {}
  foreach register $registers {
    lassign $register name x y
    dict incr counts [list [expr {int(floor(($x - $x0) / $bin))}] [expr {int(floor(($y - $y0) / $bin))}]]
  }
  return $counts
}

# Sum of the counts within a Manhattan radius (um) of a bin
proc counts_within {counts key radius bin} {
  lassign $key column line
  set reach [expr {int(floor($radius / $bin))}]
  set total 0
  dict for {other count} $counts {
    lassign $other c l
    if {(abs($c - $column) + abs($l - $line)) <= $reach} { incr total $count }
  }
  return $total
}

proc nearest_distance {x y places} {
  set best 1e9
  foreach place $places {
    lassign $place px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# Is a bin's centre inside one of the boxes of spare_avoid (um)?
proc spare_avoided {key} {
  lassign [bin_center $key $::spare_bin] x y
  foreach box $::spare_avoid {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# The bin with the most free row area within the search distance of a point,
# or {} if none has room for a group
proc spare_host {x y free group_area {radius {}}} {
  if {$radius eq {}} { set radius $::spare_search }
  set bin $::spare_bin
  set best {}
  set best_free -1e9
  set best_distance 1e9
  dict for {key area} $free {
    lassign [bin_center $key $bin] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance > $radius} continue
    if {$area > $best_free + 1e-6 || (abs($area - $best_free) <= 1e-6 && $distance < $best_distance)} {
      set best $key
      set best_free $area
      set best_distance $distance
    }
  }
  if {$best_free < $group_area} { return {} }
  return $best
}

# Groups as {aim_x aim_y reason host_bin}: the named blocks first, then every
# register within the cover radius of a host, then the densest logic up to
# the count. Each group takes the bin with the most free rows near its aim,
# and the free area is updated in the caller's variable.
proc spare_plan {registers free_name group_area} {
  upvar 1 $free_name free
  set bin $::spare_bin
  set groups {}
  set hosts {}

  foreach {label pattern count} $::spare_blocks {
    set members [lsearch -all -inline -regexp -index 0 $registers $pattern]
    if {![llength $members]} {
      error "spares: no register matches block $label ($pattern)"
    }
    set sx 0.0
    set sy 0.0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    # A block whose center lies in a macro or a full channel takes the
    # nearest free rows, up to half the reach away.
    for {set index 0} {$index < $count} {incr index} {
      set host {}
      for {set radius $::spare_search} {$host eq {} && $radius <= $::spare_reach / 2} \
          {set radius [expr {$radius + $::spare_search}]} {
        set host [spare_host $cx $cy $free $group_area $radius]
      }
      if {$host eq {}} {
        error [format "spares: no free rows within %.1f um of block %s at (%.1f %.1f)" \
          [expr {$::spare_reach / 2}] $label $cx $cy]
      }
      dict set free $host [expr {[dict get $free $host] - $group_area}]
      lappend groups [list $cx $cy $label $host]
      lappend hosts [bin_center $host $bin]
    }
    puts [format "spares: block %-16s %5d registers, center (%.1f %.1f), %d groups" $label \
      [llength $members] $cx $cy $count]
  }

  # Cover: the register with the fewest uncovered neighbours is taken first,
  # since few groups can reach it, and its group stands in the free bin
  # within the cover radius that brings the most uncovered registers. A bin
  # in an avoided box serves only where no other bin can.
  while 1 {
    set uncovered [lmap register $registers {
      if {[nearest_distance [lindex $register 1] [lindex $register 2] $hosts] <= $::spare_cover} continue
      set register
    }]
    if {![llength $uncovered]} break
    set counts [register_bins $uncovered $bin]
    set lonely {}
    set lonely_count 1e9
    foreach key [lsort -dictionary [dict keys $counts]] {
      set count [counts_within $counts $key $::spare_cover $bin]
      if {$count < $lonely_count} { set lonely $key; set lonely_count $count }
    }
    lassign [bin_center $lonely $bin] lx ly
    set best {}
    set best_count 0
    set best_avoided 1
    foreach key [lsort -dictionary [dict keys $free]] {
      if {[dict get $free $key] < $group_area} continue
      lassign [bin_center $key $bin] x y
      if {abs($x - $lx) + abs($y - $ly) > $::spare_cover - $bin} continue
      set count [counts_within $counts $key $::spare_cover $bin]
      set avoided [spare_avoided $key]
      if {$avoided < $best_avoided || ($avoided == $best_avoided && $count > $best_count)} {
        set best $key
        set best_count $count
        set best_avoided $avoided
      }
    }
    if {$best eq {}} {
      error [format "spares: no free rows within %.1f um of the registers at (%.1f %.1f)" \
        [expr {$::spare_cover - $bin}] $lx $ly]
    }
    dict set free $best [expr {[dict get $free $best] - $group_area}]
    lappend groups [list {*}[bin_center $best $bin] cover $best]
    lappend hosts [bin_center $best $bin]
  }
  set covering [llength $groups]
  if {$covering > $::spare_groups} {
    error "spares: the blocks and the cover need $covering groups, more than $::spare_groups"
  }

  # Density: the rest go where the most registers share the fewest groups.
  set counts [register_bins $registers $bin]
  while {[llength $groups] < $::spare_groups} {
    set best {}
    set best_score 0.0
    foreach key [lsort -dictionary [dict keys $free]] {
      if {[dict get $free $key] < $group_area || [spare_avoided $key]} continue
      lassign [bin_center $key $bin] x y
      set near 0
      foreach host $hosts {
        lassign $host hx hy
        if {abs($hx - $x) + abs($hy - $y) <= $::spare_cover} { incr near }
      }
      set score [expr {[counts_within $counts $key $::spare_cover $bin] / double(1 + $near)}]
      if {$score > $best_score} { set best $key; set best_score $score }
    }
    if {$best eq {}} { error "spares: no free rows left for group [llength $groups]" }
    dict set free $best [expr {[dict get $free $best] - $group_area}]
    lappend groups [list {*}[bin_center $best $bin] density $best]
    lappend hosts [bin_center $best $bin]
  }
  puts [format "spares: %d groups for blocks and cover, %d for density" $covering \
    [expr {[llength $groups] - $covering}]]
  return $groups
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

proc spare_group_area {} {
  set area 0.0
  foreach {kind master count} $::spare_group {
    set area [expr {$area + $count * [master_width $master] * [master_height $master]}]
  }
  set inputs [spare_group_inputs]
  set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  expr {$area + $ties * [master_width $::spare_tie_master] * [master_height $::spare_tie_master]}
}

proc spare_group_inputs {} {
  set inputs 0
  foreach {kind master count} $::spare_group {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { incr inputs $count }
    }
  }
  return $inputs
}

# Creates one group near a point, every input on a holding tie-low cell.
# Returns the new instances.
proc insert_spare_group {index x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set group [format "%sg%02d" $::spare_prefix $index]
  set cells {}
  set offset 0.0
  foreach {kind master count} $::spare_group {
    set master_object [[ord::get_db] findMaster $master]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master_object ${group}_${kind}_${copy}]
      $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend cells $inst
      set offset [expr {$offset + [microns [$master_object getWidth]]}]
      if {$offset > $::spare_bin / 2} { set offset [expr {-$::spare_bin / 2}] }
    }
  }

  set tie_master [[ord::get_db] findMaster $::spare_tie_master]
  set tie_index 0
  set loads 0
  set net {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      if {$net eq {} || $loads == $::spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${group}_hold_${tie_index}]
        $tie setLocation [expr {round($x * $dbu)}] [expr {round(($y + $::spare_tie_rise) * $dbu)}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${group}_tie_${tie_index}]
        foreach output [$tie getITerms] {
          if {[$output isOutputSignal]} { $output connect $net }
        }
        lappend cells $tie
        incr tie_index
        set loads 0
      }
      $iterm connect $net
      incr loads
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc report_spares {file groups registers} {
  set block [ord::get_db_block]
  set out [open $file w]

  puts $out "Spare groups"
  puts $out [format "%-12s %-16s %8s %8s %8s %6s %8s" group reason x y moved cells area]
  set total_area 0.0
  set flops {}
  set gates {}
  foreach group $groups {
    lassign $group name reason tx ty cells
    set sx 0.0
    set sy 0.0
    set area 0.0
    set moved 0.0
    foreach inst $cells {
      lassign [instance_center $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set moved [expr {max($moved, abs($x - $tx) + abs($y - $ty))}]
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[string match "*_hold*" [$inst getName]]} continue
      if {[is_register_master [$master getName]]} {
        lappend flops [list $x $y]
      } elseif {![string match TIE* [$master getName]]} {
        lappend gates [list $x $y]
      }
    }
    set total_area [expr {$total_area + $area}]
    puts $out [format "%-12s %-16s %8.1f %8.1f %8.1f %6d %8.2f" $name $reason \
      [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}] $moved [llength $cells] $area]
  }

  puts $out ""
  puts $out "Spare cells by kind"
  puts $out [format "%-8s %-22s %9s %7s" kind master "per group" total]
  foreach {kind master count} $::spare_group {
    puts $out [format "%-8s %-22s %9d %7d" $kind $master $count [expr {$count * [llength $groups]}]]
  }
  set holds 0
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [string match "*_hold*" [$inst getName]]} { incr holds }
  }
  puts $out [format "%-8s %-22s %9s %7d" hold $::spare_tie_master - $holds]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $out ""
  puts $out [format "spare area           %.1f um2, %.2f %% of the cell area" $total_area \
    [expr {100.0 * $total_area / $cell_area}]]
  puts $out [format "utilization          %.1f %% with spares, %.1f %% without" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area - $total_area + $macro_area) / $core_area}]]
  puts $out [format "cell utilization     %.1f %% with spares, %.1f %% without, outside macros" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
    [expr {100.0 * ($cell_area - $total_area) / ($core_area - $macro_area)}]]

  set worst 0.0
  set worst_name {}
  set sum 0.0
  foreach register $registers {
    lassign $register name x y
    set distance [nearest_distance $x $y $flops]
    set sum [expr {$sum + $distance}]
    if {$distance > $worst} { set worst $distance; set worst_name $name }
  }
  puts $out [format "register reach       %d registers, mean %.1f um, largest %.1f um (%s)" \
    [llength $registers] [expr {$sum / max(1, [llength $registers])}] $worst $worst_name]

  puts $out ""
  puts $out [format "Spares within %.0f um of each block's register center" $::spare_reach]
  puts $out [format "%-16s %8s %8s %6s %6s" block x y gates flops]
  foreach {label pattern count} $::spare_blocks {
    set members [lsearch -all -inline -regexp -index 0 $registers $pattern]
    set sx 0.0
    set sy 0.0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set cx [expr {$sx / max(1, [llength $members])}]
    set cy [expr {$sy / max(1, [llength $members])}]
    set near_gates 0
    set near_flops 0
    foreach place $gates {
      if {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy) <= $::spare_reach} { incr near_gates }
    }
    foreach place $flops {
      if {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy) <= $::spare_reach} { incr near_flops }
    }
    puts $out [format "%-16s %8.1f %8.1f %6d %6d" $label $cx $cy $near_gates $near_flops]
  }

  if {[info exists ::spare_block_need] && [dict size $::spare_block_need]} {
    puts $out ""
    puts $out [format "Fewest spares within %.0f um of a register of each block" $::spare_reach]
    puts $out [format "%-16s %6s %6s %6s %6s" block gates flops "need" ""]
    dict for {label need} $::spare_block_need {
      set index [lsearch -exact [lmap {name pattern count} $::spare_blocks { set name }] $label]
      set pattern [lindex $::spare_blocks [expr {3 * $index + 1}]]
      set fewest_gates 1000000
      set fewest_flops 1000000
      foreach member [lsearch -all -inline -regexp -index 0 $registers $pattern] {
        lassign $member name x y
        set near_gates 0
        set near_flops 0
        foreach place $gates {
          if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $::spare_reach} { incr near_gates }
        }
        foreach place $flops {
          if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $::spare_reach} { incr near_flops }
        }
        set fewest_gates [expr {min($fewest_gates, $near_gates)}]
        set fewest_flops [expr {min($fewest_flops, $near_flops)}]
      }
      puts $out [format "%-16s %6d %6d %6d %6d" $label $fewest_gates $fewest_flops {*}$need]
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
