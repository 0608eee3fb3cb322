# ----------------------------------------------------------------------------
# check_spares.tcl: final layout's spare cells against the plan
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level      [env_or LEVEL hge_part]
set def_file   [env_or DEF {}]
set start_file [env_or START_DEF build/$level/pnr/4_1_spares.def]
set part_lef   [env_or PART_LEF build/hge_part/pnr/hge_part.lef]
set fault      [env_or FAULT none]
set failures   0

proc result {ok name figure} {
  if {$ok} {
    puts [format "PASS  %-16s %s" $name $figure]
  } else {
    puts [format "FAIL  %-16s %s" $name $figure]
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
  puts "FAIL  [format %-16s input] $message"
  puts "SPARE CHECK FAIL: input"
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
foreach name {spare_prefix spare_group spare_tie_master spare_tie_fanout spare_groups spare_reach
              spare_blocks spare_register_masters} {
  if {![info exists $name]} { give_up "$settings_file sets no $name" }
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
foreach file [concat $lef_files [list $def_file $start_file]] {
  if {$file eq "" || ![file readable $file]} { give_up "cannot read '$file'" }
}
foreach file $lef_files {
  if {[catch {read_lef $file} message]} { give_up "$file: $message" }
}
if {[catch {read_def $def_file} message]} { give_up "$def_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  give_up "$def_file holds no design $level"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Spare places as the spare stage left them, from its DEF
set start_places {}
set in [open $start_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
         $line -> name master x y orient] && [string match "${spare_prefix}*" $name]} {
    dict set start_places $name [list $master $x $y $orient]
  }
}
close $in
if {![dict size $start_places]} { give_up "$start_file places no spare cell" }

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The failing case takes the last group out and leaves one input of the first
# group floating, as a stage that removed or rewired spares would.
if {$fault eq "group_and_input"} {
  set last [format "%sg%02d_" $spare_prefix [expr {$spare_groups - 1}]]
  foreach inst [$block getInsts] {
    if {[string match "${last}*" [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  set victim [$block findInst [format "%sg00_nand2_0" $spare_prefix]]
  if {$victim eq "NULL"} { give_up "fault: no instance to damage" }
  [$victim findITerm A] disconnect
  puts "fault: removed group [string trimright $last _], left ${spare_prefix}g00_nand2_0/A floating"
} elseif {$fault ne "none"} {
  give_up "unknown fault '$fault'"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc um {value} { expr {$value / double($::dbu)} }

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::spare_register_masters {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc signal_iterms {inst direction} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$direction eq "input" && ![$iterm isInputSignal]} continue
    if {$direction eq "output" && ![$iterm isOutputSignal]} continue
    set iterm
  }
}

set spares {}
set holds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${spare_prefix}*" $name]} continue
  if {[regexp "^${spare_prefix}g\\d+_hold_\\d+\$" $name]} {
    dict set holds $name $inst
  } else {
    dict set spares $name $inst
  }
}

set inputs_per_group 0
foreach {kind master count} $spare_group {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} { give_up "no master $master" }
  foreach mterm [$master_object getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs_per_group $count }
  }
}
set holds_per_group [expr {($inputs_per_group + $spare_tie_fanout - 1) / $spare_tie_fanout}]

# ----------------------------------------------------------------------------
# Count by kind and group
# ----------------------------------------------------------------------------

check count {
  set missing {}
  set wrong {}
  for {set group 0} {$group < $spare_groups} {incr group} {
    set prefix [format "%sg%02d" $spare_prefix $group]
    foreach {kind master count} $spare_group {
      for {set copy 0} {$copy < $count} {incr copy} {
        set name ${prefix}_${kind}_${copy}
        if {![dict exists $spares $name]} { lappend missing $name; continue }
        set found [[[dict get $spares $name] getMaster] getName]
        if {$found ne $master} { lappend wrong "$name is $found" }
      }
    }
    for {set copy 0} {$copy < $holds_per_group} {incr copy} {
      set name ${prefix}_hold_${copy}
      if {![dict exists $holds $name]} { lappend missing $name; continue }
      set found [[[dict get $holds $name] getMaster] getName]
      if {$found ne $spare_tie_master} { lappend wrong "$name is $found" }
    }
  }
  set cells_per_group 0
  foreach {kind master count} $spare_group { incr cells_per_group $count }
  set expected [expr {$spare_groups * ($cells_per_group + $holds_per_group)}]
  set actual [expr {[dict size $spares] + [dict size $holds]}]
  result [expr {![llength $missing] && ![llength $wrong] && $actual == $expected}] count \
    [format "%d of %d planned cells in %d groups (%d spares and %d holding ties a group)%s%s" \
      $actual $expected $spare_groups $cells_per_group $holds_per_group \
      [expr {[llength $missing] ? ", missing [llength $missing], first [lindex $missing 0]" : ""}] \
      [expr {[llength $wrong] ? ", resized [llength $wrong], first [lindex $wrong 0]" : ""}]]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

check placement {
  set moved {}
  set gone {}
  dict for {name start} $start_places {
    lassign $start master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend gone $name; continue }
    lassign [$inst getLocation] fx fy
    set status [$inst getPlacementStatus]
    if {$fx != $x || $fy != $y || [$inst getOrient] ne [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90} $orient]
        || [[$inst getMaster] getName] ne $master || $status ni {FIRM FIXED LOCKED}} {
      lappend moved "$name ($status)"
    }
  }
  result [expr {![llength $moved] && ![llength $gone]}] placement \
    [format "%d spare cells of the spare stage, %d moved, resized or unfixed, %d removed%s" \
      [dict size $start_places] [llength $moved] [llength $gone] \
      [expr {[llength $moved] ? ", first [lindex $moved 0]" : ([llength $gone] ? ", first [lindex $gone 0]" : "")}]]
}

# ----------------------------------------------------------------------------
# Ties and open outputs
# ----------------------------------------------------------------------------

# Every input of a spare is on a holding tie of its own group, and that net
# reaches nothing but the group's spares.
check ties {
  set bad {}
  set inputs 0
  dict for {name inst} $spares {
    regexp "^(${spare_prefix}g\\d+)_" $name -> group
    foreach iterm [signal_iterms $inst input] {
      incr inputs
      set net [$iterm getNet]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {$net eq "NULL"} { lappend bad "$pin floating"; continue }
      set drivers {}
      set foreign {}
      foreach other [$net getITerms] {
        set owner [[$other getInst] getName]
        if {[$other isOutputSignal]} { lappend drivers $owner }
        if {![string match "${group}_*" $owner]} { lappend foreign $owner }
      }
      if {[llength [$net getBTerms]]} { lappend foreign port }
      if {[llength $drivers] != 1 || ![regexp "^${group}_hold_\\d+\$" [lindex $drivers 0]]} {
        lappend bad "$pin driven by [join $drivers ,]"
      } elseif {[llength $foreign]} {
        lappend bad "$pin tie net reaches [lindex $foreign 0]"
      }
    }
  }
  result [expr {![llength $bad]}] ties \
    [format "%d spare inputs, %d not on a holding tie of their group%s" $inputs [llength $bad] \
      [expr {[llength $bad] ? ", first [lindex $bad 0]" : ""}]]
}

check outputs {
  set used {}
  set outputs 0
  dict for {name inst} $spares {
    foreach iterm [signal_iterms $inst output] {
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        lappend used "$name/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  result [expr {![llength $used]}] outputs \
    [format "%d spare outputs, %d connected%s" $outputs [llength $used] \
      [expr {[llength $used] ? ", first [lindex $used 0]" : ""}]]
}

# ----------------------------------------------------------------------------
# Scan and clock
# ----------------------------------------------------------------------------

# A spare flop is on no chain when its scan input, scan enable and data are
# tied and its output is open, and off the clock tree when its clock is tied.
check scan_clock {
  set bad {}
  set flops 0
  dict for {name inst} [dict merge $spares $holds] {
    foreach iterm [signal_iterms $inst all] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend bad "$name/[[$iterm getMTerm] getName] on clock net [$net getName]"
      }
    }
    if {![is_register $inst]} continue
    incr flops
    foreach pin {CLK SI SE D} {
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL" || ![string match "${spare_prefix}g*_tie_*" [$net getName]]} {
        lappend bad "$name/$pin not tied"
      }
    }
  }
  result [expr {![llength $bad]}] scan_clock \
    [format "%d spare flops with clock, scan input, scan enable and data tied, %d faults%s" $flops \
      [llength $bad] [expr {[llength $bad] ? ", first [lindex $bad 0]" : ""}]]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Free flops are spare flops whose output is open.
set free_flops {}
set spare_gates {}
dict for {name inst} $spares {
  set open 1
  foreach iterm [signal_iterms $inst output] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set open 0 }
  }
  if {!$open} continue
  if {[is_register $inst]} {
    lappend free_flops [center $inst]
  } elseif {![string match "TIE*" [[$inst getMaster] getName]]} {
    lappend spare_gates [center $inst]
  }
}

proc nearest {x y places} {
  set best 1e9
  foreach place $places {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] || ![is_register $inst]} continue
  lappend registers [list [$inst getName] {*}[center $inst]]
}

check reach {
  set far 0
  set worst 0.0
  set worst_name {}
  foreach register $registers {
    lassign $register name x y
    set distance [nearest $x $y $free_flops]
    if {$distance > $spare_reach} { incr far }
    if {$distance > $worst} { set worst $distance; set worst_name $name }
  }
  result [expr {[llength $registers] && $far == 0}] reach \
    [format "%d registers, %d farther than %.0f um from a free spare flop, largest %.1f um (%s)" \
      [llength $registers] $far $spare_reach $worst $worst_name]
}

# Each named block has its groups' worth of spares within reach of the center
# of its registers.
set cells_per_group 0
set flops_per_group 0
foreach {kind master count} $spare_group {
  if {[string match "TIE*" $master]} continue
  if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
    incr flops_per_group $count
  } else {
    incr cells_per_group $count
  }
}
foreach {label pattern count} $spare_blocks {
  check block_$label {
    set members [lsearch -all -inline -regexp -index 0 $registers $pattern]
    if {![llength $members]} { error "no register matches $pattern" }
    set sx 0.0
    set sy 0.0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set gates 0
    set flops 0
    foreach place $spare_gates {
      if {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy) <= $spare_reach} { incr gates }
    }
    foreach place $free_flops {
      if {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy) <= $spare_reach} { incr flops }
    }
    set need_gates [expr {$count * $cells_per_group}]
    set need_flops [expr {$count * $flops_per_group}]
    result [expr {$gates >= $need_gates && $flops >= $need_flops}] block \
      [format "%s: %d gates and %d flops within %.0f um of (%.1f %.1f), at least %d and %d" \
        $label $gates $flops $spare_reach $cx $cy $need_gates $need_flops]
  }
}

# Blocks with a stated need: every register of the block has that many free
# spare gates and flops within reach.
if {![info exists spare_block_need]} { set spare_block_need {} }
dict for {label need} $spare_block_need {
  check need_$label {
    lassign $need need_gates need_flops
    set index [lsearch -exact [lmap {name pattern count} $spare_blocks { set name }] $label]
    if {$index < 0} { error "no block $label in spare_blocks" }
    set pattern [lindex $spare_blocks [expr {3 * $index + 1}]]
    set members [lsearch -all -inline -regexp -index 0 $registers $pattern]
    if {![llength $members]} { error "no register matches $pattern" }
    set short 0
    set fewest_gates 1000000
    set fewest_flops 1000000
    set fewest_name {}
    foreach member $members {
      lassign $member name x y
      set gates 0
      set flops 0
      foreach place $spare_gates {
        if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $spare_reach} { incr gates }
      }
      foreach place $free_flops {
        if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $spare_reach} { incr flops }
      }
      if {$gates < $need_gates || $flops < $need_flops} { incr short }
      if {$flops < $fewest_flops || ($flops == $fewest_flops && $gates < $fewest_gates)} {
        set fewest_gates $gates
        set fewest_flops $flops
        set fewest_name $name
      }
    }
    result [expr {$short == 0}] need \
      [format "%s: %d registers, %d short of %d gates and %d flops within %.0f um, fewest %d and %d (%s)" \
        $label [llength $members] $short $need_gates $need_flops $spare_reach $fewest_gates \
        $fewest_flops $fewest_name]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Cell area counts every placed cell but macros, fill, decaps and taps' spacers,
# as the layout reports do.
set areas [dict create cells 0.0 spares 0.0 macros 0.0 decaps 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match DECAP* [$master getName]]} {
    dict set areas decaps [expr {[dict get $areas decaps] + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match "${spare_prefix}*" [$inst getName]]} {
      dict set areas spares [expr {[dict get $areas spares] + $area}]
    }
  }
}
# A DEF holds no core box, so utilization is given over the rows' area.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
dict with areas {
  puts [format "FIGURE spare_area_um2 %.1f (%.2f %% of %.1f um2 of cells)" $spares \
    [expr {100.0 * $spares / $cells}] $cells]
  puts [format "FIGURE row_utilization_pct %.1f with spares, %.1f without (%.1f um2 of rows)" \
    [expr {100.0 * $cells / $row_area}] [expr {100.0 * ($cells - $spares) / $row_area}] $row_area]
  puts [format "FIGURE decap_area_um2 %.1f" $decaps]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures} {
  puts "SPARE CHECK FAIL: $failures checks failed"
  exit 1
}
puts "SPARE CHECK PASS"
exit 0
