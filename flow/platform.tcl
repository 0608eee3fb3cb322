# ----------------------------------------------------------------------------
# platform.tcl: ASAP7 views read by every layout stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit paths
# ----------------------------------------------------------------------------

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# slow is the sign-off setup corner, fast the hold corner
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set corner slow
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

set threshold_flavors {R L SL}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach block $hard_blocks {
  read_lef [dict get $block_views $block]/$block.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# A stage that repairs setup and hold sets timing_corners to {slow fast}, and
# each corner then gets its own libraries. Other stages time one corner.
if {![info exists timing_corners]} {
  set timing_corners [list $corner]
}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}

foreach timing_corner $timing_corners {
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $timing_corner]
  }
  set tag [dict get {slow SS typical TT fast FF} $timing_corner]

  # The standard cells come first, so that the session's units are picoseconds.
  foreach flavor $threshold_flavors {
    set vt ${flavor}VT
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family date
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The macros ship one typical view, which the constraints derate.
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  foreach block $hard_blocks {
    read_liberty {*}$corner_option [dict get $block_views $block]/${block}_$timing_corner.lib
  }
}

suppress_message STA 1212

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# The fractional-drive cells are barred as in the platform. DFFHQx4 has no
# scan twin, and clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
