# ----------------------------------------------------------------------------
# procs.tcl: database queries shared by the layout stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Track pitch of a layer along one axis
proc track_pitch {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

proc microns {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Nearest track of a layer across an edge: y tracks for the west and east
# edges, x tracks for the south and north edges
proc snap_to_track {layer_name axis value} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set best  {}
  foreach track $tracks {
    set position [microns $track]
    if {$best eq {} || abs($position - $value) < abs($best - $value)} {
      set best $position
    }
  }
  return $best
}

# Does a track of the layer cross the span from low to high along the axis?
proc track_within {layer_name axis low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  foreach track $tracks {
    set position [microns $track]
    if {$position >= $low - 1e-6 && $position <= $high + 1e-6} { return 1 }
  }
  return 0
}

proc master_width {name} {
  microns [[[ord::get_db] findMaster $name] getWidth]
}

proc master_height {name} {
  microns [[[ord::get_db] findMaster $name] getHeight]
}

# Rows are removed over a box in microns, and the pieces either side kept.
proc cut_rows_over {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    set name      [$row getName]
    set site      [$row getSite]
    set width     [$row getSpacing]
    set orient    [$row getOrient]
    set direction [$row getDirection]
    lassign [$row getOrigin] origin_x origin_y
    set last [expr {$origin_x + [$row getSiteCount] * $width}]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $origin_x) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction \
        $west_sites $width
    }
    set east_x [expr {$origin_x + int(ceil(double($right - $origin_x) / $width)) * $width}]
    set east_sites [expr {($last - $east_x) / $width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient $direction \
        $east_sites $width
    }
  }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Instances of one master, in dictionary order of their names
proc instances_of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Port names that match each pattern in turn, each port once
proc ordered_ports {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]
  set taken {}
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $names $pattern]] {
      if {[dict exists $taken $name]} continue
      dict set taken $name 1
      lappend ordered $name
    }
  }
  return $ordered
}

# Scan twin of a plain flop master, or the master itself
proc scan_twin_master {master} {
  set name [$master getName]
  if {![regexp {^DFFHQN?x([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    return $master
  }
  [ord::get_db] findMaster SDFHx${drive}_$suffix
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# One row of pins along an edge at a fixed pitch, with the anchor port at the
# given coordinate and the others in list order around it
proc place_pin_row {edge layer pitch center ports anchor} {
  set die [[ord::get_db_block] getDieArea]
  set axis [expr {$edge in {left right} ? "y" : "x"}]
  set center [snap_to_track $layer $axis $center]
  set split [lsearch -exact $ports $anchor]
  set index 0
  foreach port $ports {
    set along [expr {$center + ($index - $split) * $pitch}]
    switch $edge {
      left   { set location [list 0 $along] }
      right  { set location [list [microns [$die xMax]] $along] }
      bottom { set location [list $along 0] }
      top    { set location [list $along [microns [$die yMax]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Every signal port must have a pin shape by now.
proc require_placed_pins {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
  }
  if {[llength $missing]} {
    error "pins: [llength $missing] ports match no pin group: [lrange $missing 0 9]"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_outline {file} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set cell_area  0.0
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
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set flavors {}
  set logic_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
      incr logic_cells
    }
  }
  set out [open $file w]
  puts $out [format "die            %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
  puts $out [format "core           (%.3f %.3f) (%.3f %.3f) um" \
    [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  puts $out [format "cell area      %.1f um2" $cell_area]
  puts $out [format "macro area     %.1f um2" $macro_area]
  puts $out [format "utilization    %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "cells          %d" $logic_cells]
  foreach flavor [lsort [dict keys $flavors]] {
    puts $out [format "flavor %-7s %d cells, %.1f %%" $flavor [dict get $flavors $flavor] \
      [expr {100.0 * [dict get $flavors $flavor] / $logic_cells}]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [format "macro          %-40s %-20s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

# Setup timing at the session's corner, the worst paths and the electrical checks
proc report_placement {file} {
  with_output_to_variable worst  { report_worst_slack -max -digits 1 }
  with_output_to_variable total  { report_tns -max -digits 1 }
  with_output_to_variable ends   { report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end }
  with_output_to_variable paths  { report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} }
  with_output_to_variable checks { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set out [open $file w]
  puts $out "corner $::corner"
  puts $out $worst
  puts $out $total
  puts $out $ends
  puts $out $paths
  puts $out $checks
  close $out
  puts "corner $::corner"
  puts $worst
  puts $total
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

proc is_clock_repeater {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Clock nets from a sink up to the first cell that is no buffer or inverter,
# leaf first
proc clock_net_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ni {NULL {}}} {
    lappend chain $net
    set driver [$net getFirstOutput]
    if {$driver in {NULL {}} || ![is_clock_repeater [$driver getInst]]} break
    set input NULL
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ni {NULL {}}} { set input $pin }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

# Clock nets from a net of the tree up to its root, the net itself first
proc clock_net_chain_of_net {net} {
  set driver [$net getFirstOutput]
  if {$driver in {NULL {}} || ![is_clock_repeater [$driver getInst]]} {
    return [list $net]
  }
  foreach pin [[$driver getInst] getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ni {NULL {}}} {
      return [concat [list $net] [clock_net_chain $pin]]
    }
  }
  list $net
}

# Macro clock pins, taken off their nets: a list of {iterm net_name}
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
      if {[$iterm getNet] eq "NULL"} continue
      lappend detached [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Pin of a net nearest to a point: {distance x y iterm}, in database units
proc nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y $iterm]
    }
  }
  return $best
}

# Nets driven by the clock tree's buffers and inverters
proc clock_tree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_repeater $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] in {NULL {}}} continue
      if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# A macro's clock pins get a buffer of their own beside them, fed from a net
# of the tree, so that they arrive lead ahead of the mean of the registers
# that drive the macro's inputs. Those registers are spread over the
# partition, so the nets within reach that arrive near the aim are tried,
# first with the largest buffer and then, for the best two, with each size.
# A long data wire into the macro would cost more than the lead, so the buffer
# stands at the clock pins and the tree net takes the stub. Returns the buffer, the
# registers' count and mean arrival, the pins' arrival, the net and the size.
proc hang_macro_clock {inst iterms root_name tree_nets master_names lead reach scene} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  # Registers that launch into the macro on the same root
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set inputs [lmap pin $inputs {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
    set pin
  }]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} continue
    set iterm [$block findITerm [get_full_name $start]]
    if {$iterm in {NULL {}} || [$iterm getNet] in {NULL {}}} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[[lindex [clock_net_chain $iterm] end] getName] ne $root_name} continue
    lappend arrivals [clock_arrival $start $scene]
  }
  if {![llength $arrivals]} {
    error "clock tree: no register on $root_name drives $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set target [expr {$mean - $lead}]

  # Tree nets of the same root within reach, ranked by the arrival at their
  # pin nearest to the macro with an allowance for the buffer
  set ys [lmap iterm $iterms { [$iterm getBBox] yCenter }]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set x [expr {[[$inst getBBox] xMin] - round(2.0 * $dbu)}]
  set allowance 20.0
  set ranked {}
  foreach net $tree_nets {
    lassign [nearest_pin $net $x $y] distance pin_x pin_y iterm
    if {$iterm eq {} || $distance > $reach * $dbu} continue
    if {[[lindex [clock_net_chain_of_net $net] end] getName] ne $root_name} continue
    set arrival [clock_arrival [get_pins [$iterm getName]] $scene]
    if {$arrival eq {}} continue
    lappend ranked [list [expr {abs($arrival + $allowance - $target)}] $net]
  }
  set candidates [lmap entry [lrange [lsort -real -index 0 $ranked] 0 5] { lindex $entry 1 }]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $master_names end]] \
                ${name}_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
    if {[$iterm isInputSignal]} { set buffer_input $iterm }
  }
  foreach iterm $iterms { $iterm connect $net }
  set probe [get_pins [[lindex $iterms 0] getName]]

  # Nets with the largest buffer, then the best two with each size
  set ranked {}
  foreach candidate $candidates {
    if {[$buffer_input getNet] ne "NULL"} { $buffer_input disconnect }
    $buffer_input connect $candidate
    estimate_parasitics -placement
    set arrival [clock_arrival $probe $scene]
    if {$arrival eq {}} continue
    lappend ranked [list [expr {abs($arrival - $target)}] $candidate]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 1] {
    set candidate [lindex $entry 1]
    if {[$buffer_input getNet] ne "NULL"} { $buffer_input disconnect }
    $buffer_input connect $candidate
    foreach master_name $master_names {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set arrival [clock_arrival $probe $scene]
      if {$arrival eq {}} continue
      set miss [expr {abs($arrival - $target)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $candidate $master_name $arrival]
      }
    }
  }
  if {$best eq {}} {
    error "clock tree: no clock net lies within $reach um of $name"
  }
  lassign $best miss chosen master_name arrival
  if {[$buffer_input getNet] ne "NULL"} { $buffer_input disconnect }
  $buffer_input connect $chosen
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  list $buffer [llength $arrivals] $mean $arrival [$chosen getName] $master_name
}

# Insertion delay of register and macro clock pins in each scene, and their
# spread
proc report_clock_tree {file scenes} {
  set registers {}
  set macros {}
  set block [ord::get_db_block]
  foreach pin [get_pins -hierarchical * -filter "is_clock"] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm in {NULL {}}} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend macros $pin
    } elseif {[get_property $pin is_register_clock] && ![string match ICG* [$master getName]]} {
      lappend registers $pin
    }
  }
  set out [open $file w]
  puts $out [format "%-8s %-10s %6s %8s %8s %8s %8s" scene sinks count min max mean spread]
  foreach scene $scenes {
    foreach {kind pins} [list registers $registers macros $macros] {
      set times {}
      foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time ne {}} { lappend times $time }
      }
      if {![llength $times]} continue
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
      puts $out [format "%-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $scene $kind [llength $times] \
        $low $high $mean [expr {$high - $low}]]
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

# Worst setup and hold slack of each scene, total negative slack over all,
# and the worst endpoints, one file a scene
proc report_corner_timing {stem scenes} {
  with_output_to_variable setup_total { report_tns -max -digits 1 }
  with_output_to_variable hold_total  { report_tns -min -digits 1 }
  foreach scene $scenes {
    with_output_to_variable setup_worst { report_checks -path_delay max -scenes $scene -format slack_only -digits 1 }
    with_output_to_variable hold_worst  { report_checks -path_delay min -scenes $scene -format slack_only -digits 1 }
    with_output_to_variable setup_ends  { report_checks -path_delay max -scenes $scene -group_path_count 20 -format end }
    with_output_to_variable hold_ends   { report_checks -path_delay min -scenes $scene -group_path_count 20 -format end }
    with_output_to_variable setup_paths { report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {fanout cap slew} }
    with_output_to_variable hold_paths  { report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {fanout cap slew} }
    set out [open ${stem}_$scene.rpt w]
    puts $out "scene $scene"
    puts $out "setup $setup_worst"
    puts $out "hold $hold_worst"
    puts $out "all scenes: $setup_total $hold_total"
    foreach text [list $setup_ends $hold_ends $setup_paths $hold_paths] { puts $out $text }
    close $out
    puts "scene $scene setup [lindex $setup_worst end] hold [lindex $hold_worst end]"
  }
  puts "$setup_total $hold_total"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Router markers left and signal nets without wire, from the router's marker
# file and the database
proc report_route_result {marker_file file} {
  set markers 0
  if {[file exists $marker_file]} {
    set in [open $marker_file]
    foreach line [split [read $in] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $in
  }
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  set out [open $file w]
  puts $out "violations $markers"
  puts $out "unrouted nets [llength $unrouted]"
  foreach name [lrange $unrouted 0 19] { puts $out "  $name" }
  close $out
  puts "router violations $markers, unrouted nets [llength $unrouted]"
}
