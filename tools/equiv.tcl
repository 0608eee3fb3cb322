# ----------------------------------------------------------------------------
# equiv.tcl: eqcheck job for a synthesized level
# ----------------------------------------------------------------------------

lassign $argv level_dir top clocks threads
set libraries [lrange $argv 4 end]

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# An x, an undriven net or a full case in the RTL lets the netlist take any
# value there, so the golden's x becomes a don't-care.
set golden_x free
set findings synth/$top.ref.findings
set channel [open [file join $level_dir $findings]]
foreach line [split [read $channel] \n] {
  if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $channel

puts "input_paths:"
puts "  - [quoted [list synth/$top.ref.v synth/$top.ref.v.boxes]]"
puts "  - [quoted [list synth/$top.v synth/$top.ref.v.boxes]]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"
puts "hints: [quoted synth/stages]"

# With two unrelated clocks the pulse guard can't hold, so it is off and the
# crossings are left to the crossing check.
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}

puts "threads: $threads"
puts "budget_wall_s: 3600"
puts "report_json: 'equiv/report.json'"
puts "log_file: 'equiv/eqcheck.log'"
