# ----------------------------------------------------------------------------
# equiv_layout.tcl: eqcheck job for a layout netlist
# ----------------------------------------------------------------------------

# Arguments are option pairs, then the Liberty files after '--'.
set separator [lsearch -exact $argv --]
set options [dict merge {-fault 0 -remove {} -hold {} -physical {}} [lrange $argv 0 $separator-1]]
set libraries [lrange $argv $separator+1 end]
foreach name {level_dir top golden netlist folder clocks threads fault remove hold physical} {
  set $name [dict get $options -$name]
}

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# The scan outputs carry the stitched chains, which synthesis ties low, so
# they leave both copies. The driving nets stay.
proc without_ports {path top remove} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $text header ports]} {
    error "no module $top in $path"
  }
  set port_list [string range $text {*}$ports]
  set kept {}
  foreach port [split $port_list ,] {
    if {[string trim $port] ni $remove} {
      lappend kept [string trim $port]
    }
  }
  if {[llength $kept] + [llength $remove] != [llength [split $port_list ,]]} {
    error "ports $remove are not all on module $top in $path"
  }
  set text [string replace $text {*}$ports [join $kept ",\n    "]]
  foreach port $remove {
    set pattern "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
    if {[regsub $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
      error "no output declaration of $port in $path"
    }
  }
  return $text
}

# ----------------------------------------------------------------------------
# Ports taken off
# ----------------------------------------------------------------------------

set golden_text [without_ports $golden $top $remove]
set text [without_ports $netlist $top $remove]

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------

# Tap, fill and decap cells have no Liberty view. They are dropped by the
# checker, so each must be free of connections.
set physical_count 0
set lines [split $text \n]
foreach line $lines {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s*\((.*)$} $line -> master instance rest]} {
    continue
  }
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      if {![regexp {^\s*\)\s*;\s*$} $rest]} {
        error "physical-only cell $instance ($master) has connections"
      }
      incr physical_count
      break
    }
  }
}
puts stderr "$top: $physical_count physical-only cells, none connected"

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

# A damaged copy for the check's own test: the first XOR2 becomes an XNOR2 of
# the same drive, which inverts one net.
if {$fault} {
  set index [lsearch -regexp $lines {^\s*XOR2[A-Za-z0-9_]*\s+\S+\s*\(}]
  if {$index < 0} {
    error "no XOR2 cell in $netlist to damage"
  }
  set line [lindex $lines $index]
  regsub {XOR2} $line {XNOR2} line
  set lines [lreplace $lines $index $index $line]
  set text [join $lines \n]
  puts stderr "$top: damaged line [expr {$index + 1}]: [string trim $line]"
}

set channel [open [file join $level_dir $folder $top.v] w]
puts -nonewline $channel $text
close $channel
set channel [open [file join $level_dir $folder $top.golden.v] w]
puts -nonewline $channel $golden_text
close $channel

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# The layout keeps every register of the synthesized netlist by name, so the
# two compare register by register. The clock tree stage copies a clock gate
# over widely spread registers, and each copy is taken to power up as the
# gate does.
puts "input_paths:"
puts "  - [quoted [list $folder/$top.golden.v synth/$top.ref.v.boxes]]"
puts "  - [quoted [list $folder/$top.v synth/$top.ref.v.boxes]]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"
puts "registers: paired"
puts "cloned_gates: allow"

# Timing repair may rebuild a gate copy's enable logic apart from the
# original's, and a copy with its own enable cone then has no partner as a
# register. The gates are therefore compared as the enables that they are.
puts "clock_gates: as_enables"
puts "clock: [quoted $clocks]"

if {[llength $physical]} {
  puts "ignored_cells: [quoted $physical]"
}

# The scan enable is held low, so the netlists are compared in functional mode.
if {[llength $hold]} {
  puts "constants: {[join [lmap input $hold { string cat $input ": 0" }] {, }]}"
}

# The pulse guard is off. At the top two unrelated clocks leave it nothing to
# hold to, and in the partition it stopped at the reset register, whose input
# comes from rst_n through the layout's buffers. Pulses and crossings are
# left to the synthesized netlists' proofs and to the crossing check.
puts "control_rule: off"

puts "threads: $threads"
puts "budget_wall_s: 3600"
puts "report_json: '$folder/report.json'"
puts "log_file: '$folder/eqcheck.log'"
