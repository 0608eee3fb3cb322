# ----------------------------------------------------------------------------
# corners.tcl: top-level views at the slow and fast corners
# ----------------------------------------------------------------------------

# The stages from the clock tree on repair setup at SS and hold at both
# corners in one session, so the corners are named before any library is read.

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set timing_corners    {slow fast}
set corner            slow
set threshold_flavors {R L SL}

define_corners {*}$timing_corners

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

# Standard cells first at each corner, so that the session's units are
# picoseconds. The macros have one typical view for both corners.
foreach timing_corner $timing_corners {
  set corner_tag [dict get {slow SS fast FF} $timing_corner]
  foreach flavor $threshold_flavors {
    set vt ${flavor}VT
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family date
      read_liberty -corner $timing_corner \
        $lib_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $timing_corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $timing_corner $lib_dir/$macro.lib
  }
  foreach block $hard_blocks {
    read_liberty -corner $timing_corner [dict get $block_views $block]/${block}_$timing_corner.lib
  }
}

suppress_message STA 1212

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# As at placement: no fractional-drive cells, no DFFHQx4, no new clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
