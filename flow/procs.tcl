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
