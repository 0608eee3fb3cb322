# ----------------------------------------------------------------------------
# handoff_layout.tcl: hand-off netlists or one corner's parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_views.tcl]

set step     [handoff_setting STEP parasitics]
set def_file [require_file [handoff_setting DEF ""]]
set part_lef [handoff_setting PART_LEF ""]
set corner   [handoff_setting CORNER slow]

read_level_lefs $part_lef
read_level_libraries $corner ""
read_def $def_file
if {[[ord::get_db_block] getName] ne $design_name} {
  handoff_error "$def_file holds [[ord::get_db_block] getName], not $design_name"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no signal pin. Tie cells drive the constant
# nets, so they stay in the timing netlist too.
if {$step eq "netlist"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr removed }
  }

  set timing_netlist   [handoff_setting NETLIST ""]
  set physical_netlist [handoff_setting PHYSICAL_NETLIST ""]
  write_verilog -remove_cells $physical $timing_netlist
  write_verilog -include_pwr_gnd $physical_netlist
  puts "wrote $timing_netlist without $removed physical cells, and $physical_netlist"
  exit 0
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's RC script gives the cut layers their via resistance, which the
# technology LEF leaves at zero.
set rules_file [require_file [handoff_setting RULES ""]]
set spef_file  [handoff_setting SPEF ""]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file
require_file $spef_file
puts "wrote $spef_file ($corner, [file tail $rules_file])"
