# ----------------------------------------------------------------------------
# scan.tcl: scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return NULL }
  $iterm getNet
}

proc has_net {iterm} {
  expr {[$iterm getNet] ne "NULL"}
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[has_net $iterm]} { $iterm disconnect }
  $iterm connect $net
}

# Net of an output pin, made when the pin drives nothing yet
proc output_net {inst pin name} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    connect_pin $inst $pin $net
  }
  return $net
}

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

# Buffers, inverters and ties left without a load are removed, up their inputs.
proc remove_unloaded {inst} {
  if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} return
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || ![has_net $iterm]} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![has_net $iterm]} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} { lappend drivers [$driver getInst] }
  }
  odb::dbInst_destroy $inst
  foreach driver $drivers { remove_unloaded $driver }
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Every plain flop becomes its SDFH twin with the scan enable connected. The
# twin has only QN, so a flop with a Q output gets an inverter behind it.
proc swap_scan_flops {enable_port} {
  set block  [ord::get_db_block]
  set enable [port_net $enable_port]
  set count  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin   [scan_twin_master $master]
    if {$twin eq $master} continue

    set name     [$inst getName]
    set data     [pin_net $inst D]
    set clock    [pin_net $inst CLK]
    set inverted [pin_net $inst QN]
    set true     [pin_net $inst Q]
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    connect_pin $scan D   $data
    connect_pin $scan CLK $clock
    connect_pin $scan SE  $enable
    if {$inverted ne "NULL"} {
      connect_pin $scan QN $inverted
    }
    if {$true ne "NULL"} {
      regexp {_(ASAP7_75t_[A-Z]+)$} [$twin getName] -> suffix
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_$suffix] ${name}_q_inverter]
      connect_pin $inverter A [output_net $scan QN ${name}_qn]
      connect_pin $inverter Y $true
    }
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops swapped to scan twins"
  return $count
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Port at the root of a clock pin's tree, through clock gates and buffers
proc clock_root_port {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return {} }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc flop_position {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}

# Snake through columns of the given width, east or west
proc snake_order {flops column_width direction} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_position $inst] x y
    set column [expr {int(floor($x / $column_width))}]
    if {$direction eq "west"} { set column [expr {-$column}] }
    set along [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# With by_clock set, each half stripe runs through the flops of one clock
# net (a clock gate's output or the root) after another, groups ordered by
# their mean x, so that a chain hops between gated trees only at group ends.
# Snaked by place alone, the top's chains alternated between the kernel's
# gated row and port registers and the output CORDIC's, and each hop took
# hold buffers in shift mode.
proc snake_groups {flops column_width direction by_clock} {
  if {!$by_clock} {
    return [snake_order $flops $column_width $direction]
  }
  set groups {}
  foreach inst $flops {
    dict lappend groups [[pin_net $inst CLK] getName] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [lindex [flop_position $inst] 0]}]
    }
    set mean [expr {$sum / [llength $members]}]
    if {$direction eq "west"} { set mean [expr {-$mean}] }
    lappend keyed [list $mean $name $members]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    lappend ordered {*}[snake_order [lindex $entry 2] $column_width $direction]
  }
  return $ordered
}

# Flops of one domain split into horizontal stripes of equal count, one a
# chain. Each chain runs east through the lower half of its stripe and back
# west through the upper half, so both ends lie near the west pin edge.
proc order_chains {flops chain_count column_width {by_clock 0}} {
  set by_y [lmap entry [lsort -real -index 0 [lmap inst $flops {
    list [lindex [flop_position $inst] 1] $inst
  }]] { lindex $entry 1 }]
  set total  [llength $by_y]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first  [expr {$chain * $total / $chain_count}]
    set last   [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $by_y $first $last]
    set half   [expr {[llength $stripe] / 2}]
    lappend chains [concat \
      [snake_groups [lrange $stripe 0 [expr {$half - 1}]] $column_width east $by_clock] \
      [snake_groups [lrange $stripe $half end] $column_width west $by_clock]]
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage, so such flops move
# ahead of the last other flop.
proc keep_off_chain_end {chain pattern} {
  set tail {}
  while {[llength $chain] > 1 && [string match $pattern [[lindex $chain end] getName]]} {
    set tail [linsert $tail 0 [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
  }
  if {![llength $tail]} { return $chain }
  concat [lrange $chain 0 end-1] $tail [lrange $chain end end]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc stitch_chain {chain number in_port out_port} {
  set block [ord::get_db_block]
  set net [port_net "$in_port\[$number\]"]
  set index 0
  foreach inst $chain {
    connect_pin $inst SI $net
    set net [output_net $inst QN "scan_chain_${number}_$index"]
    incr index
  }

  # The RTL ties the scan output low. A buffer from the last flop replaces the tie.
  set port [port_net "$out_port\[$number\]"]
  set driver [$port getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    set inst [$driver getInst]
    $driver disconnect
    remove_unloaded $inst
  }
  regexp {_(ASAP7_75t_[A-Z]+)$} [[[lindex $chain end] getMaster] getName] -> suffix
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_$suffix] scan_out_buffer_$number]
  connect_pin $buffer A $net
  connect_pin $buffer Y $port
}

proc stitch_scan_chains {chains_by_domain in_port out_port column_width sync_pattern report {by_clock 0}} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_root_port $inst] $inst
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $chains_by_domain $domain]} {
      error "scan: [llength [dict get $domains $domain]] flops on clock '$domain', which has no chains"
    }
  }

  set out [open $report w]
  dict for {domain numbers} $chains_by_domain {
    if {![dict exists $domains $domain]} {
      error "scan: no flops on clock $domain"
    }
    set chains [order_chains [dict get $domains $domain] [llength $numbers] $column_width $by_clock]
    foreach number $numbers chain $chains {
      set chain [keep_off_chain_end $chain $sync_pattern]
      stitch_chain $chain $number $in_port $out_port
      puts $out [format "chain %2d  clock %-6s  flops %6d  first %s  last %s" $number $domain \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
  }
  close $out
  set in [open $report]
  puts [read $in]
  close $in
}
