# ----------------------------------------------------------------------------
# equiv_layout.tcl: eqcheck job for a layout netlist
# ----------------------------------------------------------------------------

# Arguments are option pairs, then the Liberty files after '--'.
set separator [lsearch -exact $argv --]
set options [dict merge {-fault 0 -remove {} -hold {} -physical {}} [lrange $argv 0 $separator-1]]
set libraries [lrange $argv $separator+1 end]
foreach name {level_dir top netlist folder clocks threads fault remove hold physical} {
  set $name [dict get $options -$name]
}

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set channel [open $netlist]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Ports taken off
# ----------------------------------------------------------------------------

# The scan outputs carry the stitched chains, which the RTL ties low, so they
# leave the netlist copy as they left the reference. The driving nets stay.
if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $text header ports]} {
  error "no module $top in $netlist"
}
set port_list [string range $text {*}$ports]
set kept {}
foreach port [split $port_list ,] {
  if {[string trim $port] ni $remove} {
    lappend kept [string trim $port]
  }
}
if {[llength $kept] + [llength $remove] != [llength [split $port_list ,]]} {
  error "ports $remove are not all on module $top"
}
set text [string replace $text {*}$ports [join $kept ",\n    "]]

foreach port $remove {
  set pattern "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if {[regsub $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
    error "no output declaration of $port in $netlist"
  }
}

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

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# An x, an undriven net or a full case in the RTL lets the netlist take any
# value there, so the golden's x becomes a don't-care.
set golden_x free
set channel [open [file join $level_dir $folder $top.ref.findings]]
foreach line [split [read $channel] \n] {
  if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $channel

puts "input_paths:"
puts "  - [quoted [list $folder/$top.ref.v $folder/$top.ref.v.boxes]]"
puts "  - [quoted [list $folder/$top.v $folder/$top.ref.v.boxes]]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"
puts "hints: [quoted synth/stages]"

if {[llength $physical]} {
  puts "ignored_cells: [quoted $physical]"
}

# The scan enable is held low, so the netlist is compared in functional mode.
if {[llength $hold]} {
  puts "constants: {[join [lmap input $hold { string cat $input ": 0" }] {, }]}"
}

# With two unrelated clocks the pulse guard can't hold, so it is off and the
# crossings are left to the crossing check.
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}

puts "threads: $threads"
puts "budget_wall_s: 3600"
puts "report_json: '$folder/report.json'"
puts "log_file: '$folder/eqcheck.log'"
