# ----------------------------------------------------------------------------
# flat_design.tcl: both levels linked for flat timing
# ----------------------------------------------------------------------------

source scripts/measure_views.tcl
catch {set_thread_count [measure_setting THREADS 4]}

set top_design   hge_top
set part_design  hge_part
set top_netlist  [require_file [measure_setting TOP_NETLIST build/signoff/hge_top/OUT/layout/final.v]]
set part_netlist [require_file [measure_setting PART_NETLIST build/signoff/hge_part/OUT/layout/final.v]]
set top_spef     [require_file [measure_setting TOP_SPEF build/signoff/hge_top/OUT/parasitics/$corner_tag.spef]]
set part_spef    [require_file [measure_setting PART_SPEF build/signoff/hge_part/OUT/parasitics/$corner_tag.spef]]
set sdc_file     [require_file [measure_setting SDC constraints/hge_top_func.sdc]]
set clock_mode   [measure_setting CLOCKS propagated]
set partition_count [measure_setting PARTITIONS 4]

proc measure_error {message} {
  puts "MEASURE ERROR: $message"
  exit 2
}

# Text that a report command prints
proc captured {args} {
  with_output_to_variable text $args
  return $text
}

if {$clock_mode ni {propagated ideal}} {
  measure_error "CLOCKS must be propagated or ideal, not $clock_mode"
}

# ----------------------------------------------------------------------------
# Hierarchical link
# ----------------------------------------------------------------------------

# The partition's netlist is read and no view of it as a cell, so that every
# instance links to its gates. The physical views are only needed where the
# timer keeps its netlist in a layout database.
if {[info commands read_lef] ne ""} {
  read_cell_lefs
}
read_cell_libraries
read_verilog $part_netlist
read_verilog $top_netlist
if {[info commands ::ord::get_db] ne ""} {
  set linked [link_design -hier $top_design]
} else {
  set linked [link_design $top_design]
}
if {$linked == 0} {
  measure_error "the netlists do not link as $top_design"
}

# The timer may give each copy a module name of its own (hge_part_u_part1).
set partitions [lsort -dictionary [lmap cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} continue
  set name [get_full_name $cell]
  set module [get_property $cell ref_name]
  if {[string first / $name] >= 0} continue
  if {$module ne $part_design && ![string match ${part_design}_$name $module]} continue
  set name
}]]
if {[llength $partitions] != $partition_count} {
  measure_error "found [llength $partitions] instances of $part_design, expected $partition_count"
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical]} {
    measure_error "$partition is a leaf cell, not linked to the netlist of $part_design"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_top_parasitics {} {
  global top_spef
  if {[catch {read_spef $top_spef} message]} {
    measure_error "read_spef $top_spef: $message"
  }
}

proc read_part_parasitics {} {
  global part_spef partitions
  foreach partition $partitions {
    if {[catch {read_spef -path $partition $part_spef} message]} {
      measure_error "read_spef -path $partition $part_spef: $message"
    }
  }
}

read_top_parasitics
read_part_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, which the
# constraints look up only once the tree is declared.
set ::clock_tree_built [expr {$clock_mode eq "propagated"}]
read_sdc $sdc_file
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {[llength [all_clocks]] == 0} {
  measure_error "$sdc_file defines no clock"
}

# The output loads came after the top's parasitics, which are read again so
# that the timer sees both.
read_top_parasitics

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Loads on the net of a pin or port: leaf input pins and output ports. Some
# timers find a port's net only by its name.
proc net_loads {object} {
  if {[catch {get_nets -quiet -of_objects $object} net]} {
    set net [get_nets -quiet [get_full_name $object]]
  }
  if {$net eq ""} { return 0 }
  set loads 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other is_hierarchical]} continue
    if {[get_property $other direction] eq "input"} { incr loads }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { incr loads }
  }
  return $loads
}

# Drivers without parasitics are allowed only where no path is timed, such as
# tie cells and unread macro outputs, or where nothing is driven, such as the
# carry output of an adder cell whose sum alone is used.
proc unannotated_timed_drivers {} {
  set text [captured report_parasitic_annotation -report_unannotated]
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_pins -quiet [string map {\\ ""} $name]]
    }
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      lappend missing $name
      continue
    }
    if {[net_loads $object] == 0} continue
    set timed 0
    foreach property {slack_max slack_min} {
      if {[catch {get_property $object $property} slack] || $slack ne "INF"} {
        set timed 1
      }
    }
    if {$timed} {
      lappend missing $name
    }
  }
  return $missing
}

# A register clock pin that hangs on a level's clock port net means that
# level has no tree yet, so propagated latencies would be meaningless.
proc untreed_levels {} {
  global partitions
  set found {}
  set nets [list top [get_nets -of_objects [get_ports clk]]]
  foreach partition $partitions {
    lappend nets $partition [get_nets $partition/clk]
  }
  foreach {level net} $nets {
    set sinks 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} continue
      if {[get_property $pin is_register_clock]} {
        incr sinks
      }
    }
    if {$sinks > 64} {
      lappend found "$level ($sinks register clock pins on its clock port net)"
    }
  }
  return $found
}

# Net names of a SPEF file, with the escapes taken out
proc spef_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set map_end [string first "\n*D_NET " $text]
  set index {}
  foreach {line key name} [regexp -all -line -inline {^(\*\d+)\s+(\S+)$} [string range $text 0 $map_end]] {
    dict set index $key $name
  }
  set nets {}
  foreach {line key} [regexp -all -line -inline {^\*D_NET\s+(\S+)} $text] {
    if {[dict exists $index $key]} {
      set key [dict get $index $key]
    }
    dict set nets [string map {\\ ""} $key] 1
  }
  return $nets
}

proc plain_name {object} {
  string map {\\ ""} [get_full_name $object]
}

# A net that crosses a partition edge is split between the two files. The
# timer counts its driver as annotated when only the driver's side is there,
# so each side is looked up by name in its own file.
proc unannotated_boundary_nets {} {
  global top_spef part_spef partitions
  set top_nets  [spef_nets $top_spef]
  set part_nets [spef_nets $part_spef]
  set missing {}
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      foreach net [get_nets -quiet -of_objects $pin] {
        if {[string first $partition/ [get_full_name $net]] == 0} continue
        set leaves [lmap other [get_pins -quiet -of_objects $net] {
          if {[get_property $other is_hierarchical]} continue
          set other
        }]
        if {[llength $leaves] && ![dict exists $top_nets [plain_name $net]]} {
          lappend missing "[plain_name $net] (top, at [plain_name $pin])"
        }
      }
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner eq "" || $partition ne [lindex $partitions 0]} continue
      set name [string range [plain_name $inner] [string length $partition/] end]
      if {[llength [get_pins -quiet -of_objects $inner]] && ![dict exists $part_nets $name]} {
        lappend missing "$name ($partition)"
      }
    }
  }
  return $missing
}

set missing [unannotated_boundary_nets]
if {[llength $missing]} {
  measure_error "[llength $missing] nets across a partition edge lack parasitics: [lrange $missing 0 9]"
}

set missing [unannotated_timed_drivers]
if {[llength $missing]} {
  measure_error "[llength $missing] timed drivers have no parasitics: [lrange $missing 0 9]"
}

set untreed [untreed_levels]

puts [format "flat design: %s with %s linked, corner %s, clocks %s" $top_design \
  [join $partitions " "] $corner $clock_mode]
puts "netlists:    $top_netlist, $part_netlist"
puts "parasitics:  $top_spef, $part_spef"
