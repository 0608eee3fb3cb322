# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level    [env_or LEVEL hge_part]
set def_file [env_or DEF build/$level/pnr/4_place.def]
set part_lef [env_or PART_LEF build/hge_part/pnr/hge_part.lef]
set failures 0

proc result {ok name figure} {
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $figure]
  } else {
    puts [format "FAIL  %-28s %s" $name $figure]
    incr ::failures
  }
}

# A check that stops with an error counts as failed.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $name "could not run: [lindex [split $message \n] 0]"
  }
}

proc give_up {message} {
  puts "FAIL  [format %-28s input] $message"
  exit 1
}

switch $level {
  hge_part { set settings_file flow/part/settings.tcl }
  hge_top  { set settings_file flow/top/settings.tcl }
  default  { give_up "unknown level '$level'" }
}

if {[catch {source $settings_file} message]} {
  give_up "$settings_file: $message"
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}
if {$level eq "hge_top"} {
  lappend lef_files $part_lef
}

foreach file [concat $lef_files [list $def_file]] {
  if {![file readable $file]} { give_up "cannot read $file" }
}
foreach file $lef_files {
  if {[catch {read_lef $file} message]} { give_up "$file: $message" }
}
if {[catch {read_def $def_file} message]} { give_up "$def_file: $message" }

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  give_up "$def_file holds no design $level"
}
set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Geometry and connectivity
# ----------------------------------------------------------------------------

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

proc is_signal {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

# Routing level of the upper layer of a range such as M2-M6
proc top_level {range} {
  set name [lindex [split $range -] end]
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  $layer getRoutingLevel
}

# Side of a box on which a set of pin boxes lies, by the nearest edge
proc pin_side {outline pins} {
  lassign $outline x1 y1 x2 y2
  set votes [dict create west 0 east 0 south 0 north 0]
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    set cx [expr {($px1 + $px2) / 2.0}]
    set cy [expr {($py1 + $py2) / 2.0}]
    set distances [list west [expr {$cx - $x1}] east [expr {$x2 - $cx}] \
                        south [expr {$cy - $y1}] north [expr {$y2 - $cy}]]
    set best [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr votes $best
  }
  set sides {}
  dict for {side count} $votes {
    if {$count > 0} { lappend sides $side }
  }
  return $sides
}

# Placed signal pin boxes of an instance
proc signal_pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend boxes [box_um [$iterm getBBox]]
  }
  return $boxes
}

# Free depth in front of a macro's pin edge, to the core edge or the next macro
proc free_depth {inst side macros core} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lassign $core cx1 cy1 cx2 cy2
  set depth [dict get [list west [expr {$x1 - $cx1}] east [expr {$cx2 - $x2}] \
                            south [expr {$y1 - $cy1}] north [expr {$cy2 - $y2}]] $side]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
    switch $side {
      west  { if {$oy1 < $y2 && $y1 < $oy2 && $ox2 <= $x1 + 1e-6} { set depth [expr {min($depth, $x1 - $ox2)}] } }
      east  { if {$oy1 < $y2 && $y1 < $oy2 && $ox1 >= $x2 - 1e-6} { set depth [expr {min($depth, $ox1 - $x2)}] } }
      south { if {$ox1 < $x2 && $x1 < $ox2 && $oy2 <= $y1 + 1e-6} { set depth [expr {min($depth, $y1 - $oy2)}] } }
      north { if {$ox1 < $x2 && $x1 < $ox2 && $oy1 >= $y2 - 1e-6} { set depth [expr {min($depth, $oy1 - $y2)}] } }
    }
  }
  return $depth
}

# Driver of a net: the port name for an input port, else the output instance pin
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}

# Port at the root of a clock pin's net, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [input_net $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return {} }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return $driver }
    if {$kind ne "pin"} { return {} }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [input_net $cell CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [input_net $cell A]
    } else {
      return {}
    }
  }
  return {}
}

set die [box_um [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

# A DEF gives the core only as the rows' extent, so the core is taken as the
# floorplan made it: the die less the partition's margin, or the whole top die.
if {$level eq "hge_part"} {
  set core [list [expr {$die_x1 + $core_margin}] [expr {$die_y1 + $core_margin}] \
                 [expr {$die_x2 - $core_margin}] [expr {$die_y2 - $core_margin}]]
} else {
  set core $die
}
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

puts "level $level, layout $def_file, settings $settings_file"
puts [format "die %.3f x %.3f um, %d macros, %d cells" $die_width $die_height \
  [llength $macros] [llength $cells]]

# ----------------------------------------------------------------------------
# Partition outline and pins
# ----------------------------------------------------------------------------

if {$level eq "hge_part"} {

  # Fillers are left out, taps and every placed cell count. The core is sized
  # at 62% on the scan netlist, and placement repair then adds the reset and
  # scan-enable trees and timing buffers, so 2 points either side allow that
  # repair and the row and site rounding of the core but catch a core that was
  # sized from another figure.
  check utilization {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} continue
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign $core x1 y1 x2 y2
    set utilization [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
    result [expr {abs($utilization - 62.0) <= 2.0 && abs($core_utilization - 0.62) < 1e-6}] utilization \
      [format "%.1f %% of the core (target 62 +- 2, settings %.2f)" $utilization $core_utilization]
  }

  check "pins on west edge" {
    set total 0
    set off {}
    foreach bterm [$block getBTerms] {
      if {![is_signal [$bterm getNet]]} continue
      incr total
      if {abs([um [[$bterm getBBox] xMin]] - $die_x1) > 1e-3} { lappend off [$bterm getName] }
    }
    if {$total == 0} { error "no signal pins" }
    result [expr {[llength $off] == 0}] "pins on west edge" \
      "[expr {$total - [llength $off]}] of $total signal pins [lrange $off 0 4]"
  }

  # The pin is placed on the track nearest mid-height, so 1 um is far more than
  # any rounding and far less than a misplaced pin group.
  check "clock pin mid-height" {
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL"} { error "no port $clock_port" }
    lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2.0}]
    set middle [expr {($die_y1 + $die_y2) / 2.0}]
    result [expr {abs($y - $middle) <= 1.0 && abs($x1 - $die_x1) < 1e-3}] "clock pin mid-height" \
      [format "%s at (%.3f, %.3f), mid-height %.3f" $clock_port $x1 $y $middle]
  }
}

# ----------------------------------------------------------------------------
# Top outline, partitions and channels
# ----------------------------------------------------------------------------

if {$level eq "hge_top"} {

  # The die is two partitions plus the spine by two partitions plus the plain
  # channel, so its aspect follows the partition's and is held to 1.2 +- 0.03.
  check "die aspect" {
    set aspect [expr {$die_width / $die_height}]
    result [expr {abs($aspect - 1.2) <= 0.03}] "die aspect" \
      [format "%.3f : 1 (%.3f x %.3f um, target 1.2 +- 0.03)" $aspect $die_width $die_height]
  }

  set partitions [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
      dict set partitions [$inst getName] $inst
    }
  }

  # Lower left, lower right, upper left, upper right, each flush with its corner
  # to within one row
  set corner_of   {u_part0 {left bottom} u_part1 {right bottom} u_part2 {left top} u_part3 {right top}}
  set orient_of   {u_part0 MY u_part1 R0 u_part2 MY u_part3 R0}
  check "partition placement" {
    if {[lsort [dict keys $partitions]] ne {u_part0 u_part1 u_part2 u_part3}} {
      error "partition instances [lsort [dict keys $partitions]]"
    }
    result [expr {$partition_orients eq {MY R0}}] "partition orient settings" \
      "west column [lindex $partition_orients 0], east column [lindex $partition_orients 1] (plan MY, R0)"
    dict for {name corner} $corner_of {
      set inst [dict get $partitions $name]
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      lassign $corner side_x side_y
      set offset_x [expr {$side_x eq "left" ? $x1 - $die_x1 : $die_x2 - $x2}]
      set offset_y [expr {$side_y eq "bottom" ? $y1 - $die_y1 : $die_y2 - $y2}]
      set orient [$inst getOrient]
      set ok [expr {$orient eq [dict get $orient_of $name] && abs($offset_x) <= $row_height \
                    && abs($offset_y) <= $row_height}]
      result $ok "partition $name" [format "%s at (%.3f, %.3f), %s %s corner off by (%.3f, %.3f) um, plan %s" \
        $orient $x1 $y1 $side_y $side_x $offset_x $offset_y [dict get $orient_of $name]]
    }
  }

  # Plain channels: the gaps between the lower and upper partition of each column
  check "plain channel width" {
    set channels {}
    foreach {lower upper} {u_part0 u_part2 u_part1 u_part3} {
      lassign [box_um [[dict get $partitions $lower] getBBox]] lx1 ly1 lx2 ly2
      lassign [box_um [[dict get $partitions $upper] getBBox]] ux1 uy1 ux2 uy2
      lappend channels [list $lower $upper [list [expr {max($lx1, $ux1)}] $ly2 [expr {min($lx2, $ux2)}] $uy1]]
    }
    result [expr {$plain_channel <= 10.0}] "channel setting" "plain_channel $plain_channel um (at most 10)"
    foreach channel $channels {
      lassign $channel lower upper box
      lassign $box x1 y1 x2 y2
      set width [expr {$y2 - $y1}]
      result [expr {$width > 0.0 && $width <= 10.0 + 1e-6}] "channel $lower-$upper" \
        [format "%.3f um wide (at most 10, settings %.1f)" $width $plain_channel]
    }
  }

  check "channel keep-out" {
    foreach channel $channels {
      lassign $channel lower upper box
      set inside {}
      foreach inst $cells {
        if {[overlaps [box_um [$inst getBBox]] $box]} { lappend inside [$inst getName] }
      }
      set rows 0
      foreach row [$block getRows] {
        if {[overlaps [box_um [$row getBBox]] $box]} { incr rows }
      }
      result [expr {[llength $inside] == 0 && $rows == 0}] "keep-out $lower-$upper" \
        "[llength $inside] cells and $rows rows inside [lrange $inside 0 2]"
    }
  }

  # The spine is the gap between the west and east partition columns.
  check "partition pins face spine" {
    set spine_x1 [lindex [box_um [[dict get $partitions u_part0] getBBox]] 2]
    set spine_x2 [lindex [box_um [[dict get $partitions u_part1] getBBox]] 0]
    dict for {name inst} $partitions {
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      set toward [expr {($x1 + $x2) / 2.0 < $die_width / 2.0 ? "east" : "west"}]
      set sides [pin_side [list $x1 $y1 $x2 $y2] [signal_pin_boxes $inst]]
      result [expr {$sides eq $toward}] "pins of $name" "on the [join $sides {, }] edge, spine to the $toward"
    }
  }

  check "partition view layers" {
    set master [[ord::get_db] findMaster $partition_master]
    set limit [top_level M6]
    set above {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend above [$mterm getName] }
        }
      }
    }
    result [expr {[llength $above] == 0}] "partition view layers" \
      "[llength $above] signal pins above M6 in $part_lef [lrange $above 0 2]"
  }

  # Pin groups by edge; every signal port must belong to one
  check "top pin edges" {
    set south_patterns {s_axis_* apb_* clk pclk rst_n presetn scan_* test_mode}
    set north_patterns {m_axis_*}
    set misplaced {}
    set counts [dict create south 0 north 0]
    foreach bterm [$block getBTerms] {
      if {![is_signal [$bterm getNet]]} continue
      set name [$bterm getName]
      lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0}]
      set edge {}
      foreach pattern $south_patterns { if {[string match $pattern $name]} { set edge south } }
      foreach pattern $north_patterns { if {[string match $pattern $name]} { set edge north } }
      switch $edge {
        south { set ok [expr {abs($y1 - $die_y1) < 1e-3 && $x >= $spine_x1 && $x <= $spine_x2}] }
        north { set ok [expr {abs($y2 - $die_y2) < 1e-3}] }
        default { set ok 0 }
      }
      if {$ok} { dict incr counts $edge } else { lappend misplaced [format "%s(%.2f,%.2f)" $name $x $y1] }
    }
    result [expr {[llength $misplaced] == 0}] "top pin edges" [format \
      "%d on the south edge within the spine (x %.3f to %.3f), %d on the north edge, %d misplaced %s" \
      [dict get $counts south] $spine_x1 $spine_x2 [dict get $counts north] [llength $misplaced] \
      [lrange $misplaced 0 3]]
  }

  # The H-tree trunk starts at the clock pin, which stands at the spine centre.
  check "clock pin at spine centre" {
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL"} { error "no port $clock_port" }
    lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set centre [expr {($spine_x1 + $spine_x2) / 2.0}]
    result [expr {abs($x - $centre) <= 1.0}] "clock pin at spine centre" \
      [format "%s at x %.3f, spine centre %.3f" $clock_port $x $centre]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Orientation each macro should have by the settings; the top's settings give
# one for the west column and one for the east.
proc expected_orient {inst} {
  set master [[$inst getMaster] getName]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set column [expr {($x1 + $x2) / 2.0 < $::die_width / 2.0 ? 0 : 1}]
  if {$::level eq "hge_part"} {
    if {$master eq $::bank_master}  { return $::bank_orient }
    if {$master eq $::table_master} { return $::table_orient }
  } else {
    if {$master eq $::kernel_master}    { return [lindex $::kernel_orients $column] }
    if {$master eq $::fifo_master}      { return [lindex $::fifo_orients $column] }
    if {$master eq $::partition_master} { return [lindex $::partition_orients $column] }
  }
  error "no setting for $master"
}

# Inside a partition the logic lies west of the macros, between them and the
# pin edge. At the top it lies in the spine, toward the die's vertical centre line.
proc logic_side {inst} {
  if {$::level eq "hge_part"} { return west }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  expr {($x1 + $x2) / 2.0 < $::die_width / 2.0 ? "east" : "west"}
}

check "macros" {
  if {[llength $macros] == 0} { error "no macros" }
  set rams [lmap inst $macros {
    if {$level eq "hge_top" && [[$inst getMaster] getName] eq $partition_master} continue
    set inst
  }]

  set outside {}
  set turned {}
  set facing {}
  set shallow {}
  set least_depth 1e9
  foreach inst $macros {
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    if {$x1 < $die_x1 - 1e-6 || $y1 < $die_y1 - 1e-6 || $x2 > $die_x2 + 1e-6 || $y2 > $die_y2 + 1e-6} {
      lappend outside [$inst getName]
    }
    if {[$inst getOrient] ne [expected_orient $inst]} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  foreach inst $rams {
    set sides [pin_side [box_um [$inst getBBox]] [signal_pin_boxes $inst]]
    set side [logic_side $inst]
    if {$sides ne $side} {
      lappend facing "[$inst getName] [join $sides ,]"
      continue
    }
    set depth [free_depth $inst $side $macros $core]
    set least_depth [expr {min($least_depth, $depth)}]
    if {$depth < 2.0} { lappend shallow [format "%s %.2f" [$inst getName] $depth] }
  }
  result [expr {[llength $outside] == 0}] "macros inside die" \
    "[expr {[llength $macros] - [llength $outside]}] of [llength $macros] [lrange $outside 0 2]"
  result [expr {[llength $turned] == 0}] "macro orientation" \
    "[expr {[llength $macros] - [llength $turned]}] of [llength $macros] as the settings give [lrange $turned 0 2]"

  # The pin edge needs routing tracks and room for the hold buffers on every
  # input, so at least 2 um in front of it must be free of other macros.
  result [expr {[llength $facing] == 0 && [llength $shallow] == 0}] "macro pins face logic" \
    [format "%d of %d, least free depth %.2f um (at least 2) %s" \
      [expr {[llength $rams] - [llength $facing] - [llength $shallow]}] [llength $rams] $least_depth \
      [lrange [concat $facing $shallow] 0 2]]
}

# Standard cells stay out of each macro's halo.
check "macro halo keep-out" {
  set boxes [lmap inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    list [expr {$x1 - $macro_halo_x + 1e-3}] [expr {$y1 - $macro_halo_y + 1e-3}] \
         [expr {$x2 + $macro_halo_x - 1e-3}] [expr {$y2 + $macro_halo_y - 1e-3}]
  }]
  set inside {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
        lappend inside [$inst getName]
        break
      }
    }
  }
  result [expr {[llength $inside] == 0}] "macro halo keep-out" \
    [format "%d cells within %.2f x %.2f um of a macro %s" [llength $inside] $macro_halo_x $macro_halo_y \
      [lrange $inside 0 2]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layer_limit [expr {$level eq "hge_part" ? "M6" : "M7"}]

check "routing layers" {
  set limit [top_level $layer_limit]
  set signal [top_level $signal_layers]
  set clock  [top_level $clock_layers]
  result [expr {$signal <= $limit && $clock <= $limit}] "routing layer settings" \
    "signal $signal_layers, clock $clock_layers (at most $layer_limit)"

  # Routed wires are read from the DEF's regular nets; power is in SPECIALNETS.
  set in [open $def_file]
  set in_nets 0
  set segments 0
  set above [dict create]
  while {[gets $in line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS\s} $line]} { set in_nets 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    foreach {match layer_name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
      incr segments
      set layer [$tech findLayer $layer_name]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { dict incr above $layer_name }
    }
  }
  close $in
  set count [tcl::mathop::+ 0 {*}[dict values $above]]
  set state [expr {$segments ? "routed" : "not routed yet"}]
  result [expr {$count == 0}] "signal wires above $layer_limit" \
    "$count of $segments routed segments ($state) $above"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed back from its scan_out port to its scan_in port
# through buffers, inverters and scan flops (QN to the next flop's SI).
proc trace_chain {number} {
  set out [$::block findBTerm "$::scan_out_port\[$number\]"]
  if {$out eq "NULL"} { error "no port $::scan_out_port\[$number\]" }
  set net [$out getNet]
  set flops {}
  set crossings {}
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} { return [list $flops $crossings "an open pin"] }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      if {$driver eq "$::scan_in_port\[$number\]"} { return [list $flops $crossings {}] }
      return [list $flops $crossings "port $driver"]
    }
    if {$kind ne "pin"} { return [list $flops $crossings "undriven net [$net getName]"] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [input_net $inst SI]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [input_net $inst A]
    } elseif {[regexp "^$::scan_out_port\\\[(\[0-9\]+)\\\]\$" $pin -> bit]} {
      lappend crossings "[$inst getName]:$bit"
      set net [input_net $inst "$::scan_in_port\[$bit\]"]
    } else {
      return [list $flops $crossings "[$inst getName] ($master) drives the chain"]
    }
  }
  return [list $flops $crossings "no end"]
}

set expected_chains [expr {$level eq "hge_part" ? {clk {0 1 2 3 4 5 6 7}} : {clk {32 33 34} pclk {35}}}]

check "scan chain settings" {
  result [expr {$scan_chains eq $expected_chains}] "scan chain settings" \
    "settings $scan_chains, plan $expected_chains"
}

check "scan chains" {
  set scan_flops {}
  set other_flops {}
  foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
      lappend scan_flops $inst
    } elseif {[$master isSequential] && ![string match ICG* $name]} {
      lappend other_flops "[$inst getName] $name"
    }
  }
  result [expr {[llength $other_flops] == 0}] "flops without scan" \
    "[llength $other_flops] of [expr {[llength $scan_flops] + [llength $other_flops]}] [lrange $other_flops 0 2]"

  set seen [dict create]
  set total 0
  dict for {domain numbers} $scan_chains {
    foreach number $numbers {
      lassign [trace_chain $number] flops crossings fault
      set domains [lsort -unique [lmap inst $flops { clock_root $inst }]]
      set figure [format "chain %2d: %5d flops, clock %s" $number [llength $flops] [join $domains /]]
      set ok [expr {$fault eq "" && [llength $flops] > 0 && $domains eq $domain}]
      if {$fault ne ""} { append figure ", broken at $fault" }
      if {[llength $crossings]} { append figure ", through $crossings"; set ok 0 }
      if {[llength $flops] && [string match $sync_first_stage [[lindex $flops end] getName]]} {
        append figure ", ends on synchronizer stage [[lindex $flops end] getName]"
        set ok 0
      }
      foreach inst $flops {
        if {[dict exists $seen $inst]} { set ok 0; append figure ", shares [$inst getName]"; break }
        dict set seen $inst $number
      }
      incr total [llength $flops]
      result $ok "scan chain $number" "$figure (domain $domain)"
    }
  }
  result [expr {$total == [llength $scan_flops]}] "scan flops on chains" \
    "$total of [llength $scan_flops]"

  set free 0
  foreach inst $scan_flops {
    set net [input_net $inst SE]
    set inversions 0
    set root {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      lassign [net_driver $net] kind driver
      if {$kind eq "port"} { set root $driver; break }
      if {$kind ne "pin"} break
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      } elseif {![regexp {^(BUF|HB)} $master]} {
        break
      }
      set net [input_net [$driver getInst] A]
    }
    if {$root ne $scan_enable_port || $inversions % 2} { incr free }
  }
  result [expr {$free == 0}] "scan enable" \
    "[expr {[llength $scan_flops] - $free}] of [llength $scan_flops] SE pins driven true from $scan_enable_port"
}

# Each partition's chains come straight out to top ports 8p to 8p + 7.
if {$level eq "hge_top"} {
  check "partition chains" {
    set wrong {}
    for {set number 0} {$number < 32} {incr number} {
      lassign [trace_chain $number] flops crossings fault
      set expected "u_part[expr {$number / 8}]:[expr {$number % 8}]"
      if {$fault ne "" || [llength $flops] || $crossings ne $expected} {
        lappend wrong "$number ($crossings$fault)"
      }
    }
    result [expr {[llength $wrong] == 0}] "partition chains" \
      "[expr {32 - [llength $wrong]}] of 32 top ports reach their partition chain [lrange $wrong 0 2]"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
