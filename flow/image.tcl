# ----------------------------------------------------------------------------
# image.tcl: layout picture of a placed level
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach block $hard_blocks {
  read_lef [dict get $block_views $block]/$block.lef
}
read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]

# The offscreen view has no window size, so the area and scale are given.
save_image -area $area -resolution [expr {[lindex $area 3] / 1600.0}] $::env(IMAGE)
