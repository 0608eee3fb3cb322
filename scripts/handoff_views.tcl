# ----------------------------------------------------------------------------
# handoff_views.tcl: kit views and settings for the hand-off sessions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc handoff_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# A missing or empty input ends the session with an error, so that nothing is
# written from a view that was never read.
proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "HANDOFF ERROR: cannot read $path"
    exit 2
  }
  return $path
}

proc handoff_error {message} {
  puts "HANDOFF ERROR: $message"
  exit 2
}

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [handoff_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set design_name       [handoff_setting LEVEL hge_top]
set threshold_flavors {R L SL}
set level_macros      [dict get {
  hge_part {fakeregfile_128x64 fakeram7_256x32}
  hge_top  {fakeram_256x64 fakeram7_256x256}
} $design_name]
set corner_tags       {slow SS typical TT fast FF}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_level_lefs {part_lef} {
  global lef_dir threshold_flavors level_macros
  read_lef [require_file $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavor $threshold_flavors {
    read_lef [require_file $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach macro $level_macros {
    read_lef [require_file $lef_dir/$macro.lef]
  }
  if {$part_lef ne ""} {
    read_lef [require_file $part_lef]
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Standard cells come first, so that the session's units are picoseconds. The
# SRAM macros ship one typical view for every corner, which the constraints
# derate. The partition's view is the one written for the corner. Warning
# 1212 flags the kit's timing groups on output pins, which are harmless.
proc read_level_libraries {corner part_lib_pattern {corner_option {}}} {
  global lib_dir threshold_flavors level_macros corner_tags
  suppress_msg 1212
  set tag [dict get $corner_tags $corner]
  foreach flavor $threshold_flavors {
    set vt ${flavor}VT
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family date
      read_liberty {*}$corner_option \
        [require_file $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib.gz]
    }
    read_liberty {*}$corner_option [require_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }
  foreach macro $level_macros {
    read_liberty {*}$corner_option [require_file $lib_dir/$macro.lib]
  }
  if {$part_lib_pattern ne ""} {
    read_liberty {*}$corner_option [require_file [string map [list CORNER $corner] $part_lib_pattern]]
  }
}
