# ----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level at ASAP7 SS
# ----------------------------------------------------------------------------

proc setting {name} {
  if {[info exists ::env($name)]} { return [string trim $::env($name)] }
  return ""
}

set top      [lindex $argv 0]
set out_dir  [lindex $argv 1]
set rtl      [lrange $argv 2 end]

file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SYNTH_LIBS lists the standard cells first and the macros last, because the
# macros' Liberty is in ns and pF and must not set the units.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}

# The platform bars the fractional-drive cells. Scan flops and clock gates are
# placed by the layout scripts and by cg_icg. DFFHQx4 has no scan twin,
# and the design has no falling-edge, set-reset or latch cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Wires as the layout will see them
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
if {[setting SYNTH_RC] ne ""} {
  flow_source [setting SYNTH_RC]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options {}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $box
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend read_options -parameter $parameter
}
read_rtl -top $top {*}$read_options $rtl

if {[setting SYNTH_RESETS] ne ""} {
  set_reset_inputs [setting SYNTH_RESETS]
}

# Registers keep their names and polarity for the equivalence check, and
# equal or constant ones stay, so the netlist pairs with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Modules are kept only to group the cells for the report; logic is still
# optimised across their borders and the netlist is written flat.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# Every clock gate is the u_icg cell of a cg_icg. One that is always enabled
# would otherwise be swept.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Aim at 93% of the period, which leaves about 50 ps for placement and the
# derated clock tree. SLVT cells count 15% larger than their RVT twins, so
# that repair after layout still has room under the 25% SLVT limit.
set_layout_estimate -figures {aim 0.93 leak_price 0.15}

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_reference -findings $out_dir/$top.ref.findings $out_dir/$top.ref.v
write_register_record -flat $out_dir/$top.registers.tsv

report_results                > $out_dir/results.txt
report_cell_usage             > $out_dir/cells_by_module.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_design_area            > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_wns -max               > $out_dir/wns.txt
report_tns -max               > $out_dir/tns.txt

# The netlist is written last, so that make sees no netlist after a failed step.
write_netlist -flat -paths $out_dir/$top.v
