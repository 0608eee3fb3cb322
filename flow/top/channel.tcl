# ----------------------------------------------------------------------------
# channel.tcl: kernel channel use of the last global route
# ----------------------------------------------------------------------------

# Kernel channel outline in database units: the strip between the pin edges
# of the two columns of kernel macros, over the kernel block's height
proc kernel_channel_box {} {
  global kernel_master
  set west_edges {}
  set east_edges {}
  set bottoms {}
  set tops {}
  foreach inst [instances_of_master $kernel_master] {
    set box [$inst getBBox]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
    if {[$inst getOrient] eq "MY"} {
      lappend west_edges [$box xMax]
    } else {
      lappend east_edges [$box xMin]
    }
  }
  if {[llength $west_edges] != 2 || [llength $east_edges] != 2} {
    error "kernel channel: expected two kernel macros in each column"
  }
  list [tcl::mathfunc::max {*}$west_edges] [tcl::mathfunc::min {*}$bottoms] \
       [tcl::mathfunc::min {*}$east_edges] [tcl::mathfunc::max {*}$tops]
}

# The kernel's select and merge cells stand mostly in the kernel channel, and
# their pins take the channel's tracks along with the rows that cross it.
# Padding on each side spreads them: packed at the placement density, they
# left one to three gcell edges a track over capacity in the channel's lower
# write pin zone at the global routes of the grt and route stages.
proc pad_kernel_cells {} {
  global kernel_cells kernel_cell_padding
  set_placement_padding -instances [get_cells $kernel_cells] \
    -left $kernel_cell_padding -right $kernel_cell_padding
}

# Each row of the report is a gcell boundary across the kernel channel, the
# strip between the two columns of kernel macros. A net crosses it where one
# of its route guides on a vertical layer lies in the channel and spans the
# boundary. Tracks are the layer's tracks in the channel that no supply strap
# covers there, less the layer's global-route adjustment, as the router counts
# them. The busiest row must stay at or below the limit, so that a metal-only
# change that needs the channel can still route.
proc report_kernel_channel {file limit} {
  global route_lower_layers route_upper_layers
  global route_adjustment_low route_adjustment_up
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]

  lassign [kernel_channel_box] x_low y_low x_high y_high

  # Vertical routing layers and their adjustments
  set adjustments {}
  foreach {range adjustment} [list $route_lower_layers $route_adjustment_low \
                                   $route_upper_layers $route_adjustment_up] {
    lassign [split $range -] first last
    set first_level [[$tech findLayer $first] getRoutingLevel]
    set last_level  [[$tech findLayer $last] getRoutingLevel]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set level [$layer getRoutingLevel]
      if {$level < $first_level || $level > $last_level} continue
      if {[$layer getDirection] ne "VERTICAL"} continue
      dict set adjustments [$layer getName] $adjustment
    }
  }
  set layers [dict keys $adjustments]

  # Boundaries: gcell grid lines inside the channel's height
  set boundaries {}
  foreach y [[$block getGCellGrid] getGridY] {
    if {$y > $y_low && $y < $y_high} { lappend boundaries $y }
  }

  # Supply straps on the vertical layers over the channel
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer_name [[$shape getTechLayer] getName]
        if {$layer_name ni $layers} continue
        if {[$shape xMax] <= $x_low || [$shape xMin] >= $x_high} continue
        lappend straps [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Tracks held free by the reserve's obstructions
  set reserve {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer_name [[$box getTechLayer] getName]
    if {$layer_name ni $layers} continue
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
    lappend reserve [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Wires across each boundary, counted once a net and layer
  set crossing {}
  foreach net [$block getNets] {
    set seen {}
    foreach guide [$net getGuides] {
      set layer_name [[$guide getLayer] getName]
      if {$layer_name ni $layers} continue
      set box [$guide getBox]
      if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
      foreach y $boundaries {
        if {[$box yMin] < $y && [$box yMax] > $y} {
          dict set seen $y $layer_name 1
        }
      }
    }
    dict for {y per_layer} $seen {
      foreach layer_name [dict keys $per_layer] {
        dict incr crossing "$y $layer_name"
      }
      dict incr crossing "$y nets"
    }
  }

  # Table
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "kernel channel x %.2f to %.2f um, y %.2f to %.2f um, limit %.0f%% of derated vertical tracks" \
    [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] \
    [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}] [expr {100.0 * $limit}]]
  set header [format "%-10s %6s" "row y um" "nets"]
  foreach layer_name $layers {
    append header [format " %6s %6s" $layer_name tracks]
  }
  append header [format " %6s %6s %8s %6s" wires tracks reserved use%]
  puts $out $header
  set busiest_use 0.0
  set busiest_y 0
  foreach y $boundaries {
    set line [format "%-10.2f %6d" [expr {double($y) / $dbu}] \
      [expr {[dict exists $crossing "$y nets"] ? [dict get $crossing "$y nets"] : 0}]]
    set wires 0
    set tracks 0.0
    set reserved_tracks 0
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      set free 0
      set held 0
      foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$x <= $x_low || $x >= $x_high} continue
        set covered 0
        foreach strap $straps {
          lassign $strap strap_layer x1 y1 x2 y2
          if {$strap_layer eq $layer_name && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set covered 1
            break
          }
        }
        if {$covered} continue
        incr free
        foreach box $reserve {
          lassign $box box_layer x1 y1 x2 y2
          if {$box_layer eq $layer_name && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            incr held
            break
          }
        }
      }
      incr reserved_tracks $held
      set layer_tracks [expr {$free * (1.0 - [dict get $adjustments $layer_name])}]
      set layer_wires [expr {[dict exists $crossing "$y $layer_name"] ? [dict get $crossing "$y $layer_name"] : 0}]
      append line [format " %6d %6.0f" $layer_wires $layer_tracks]
      incr wires $layer_wires
      set tracks [expr {$tracks + $layer_tracks}]
    }
    set use [expr {$tracks > 0 ? double($wires) / $tracks : 1.0}]
    append line [format " %6d %6.0f %8d %6.1f" $wires $tracks $reserved_tracks [expr {100.0 * $use}]]
    puts $out $line
    if {$use > $busiest_use} {
      set busiest_use $use
      set busiest_y $y
    }
  }
  set summary [format "busiest row y %.2f um, use %.1f%% of derated vertical tracks (limit %.0f%%)" \
    [expr {double($busiest_y) / $dbu}] [expr {100.0 * $busiest_use}] [expr {100.0 * $limit}]]
  puts $out $summary
  close $out
  puts "kernel channel: $summary"
  if {$busiest_use > $limit} {
    error "kernel channel: $summary"
  }
}
