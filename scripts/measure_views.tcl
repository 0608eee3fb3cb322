# ----------------------------------------------------------------------------
# measure_views.tcl: ASAP7 views of one corner for measurements
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc measure_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# A file that is missing stops the session, so that no check passes on a
# view it never read.
proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "MEASURE ERROR: cannot read $path"
    exit 2
  }
  return $path
}

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [measure_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set corner     [measure_setting CORNER slow]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

set threshold_flavors {R L SL}
set cell_macros       {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64 fakeram7_256x256}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_cell_lefs {} {
  global lef_dir threshold_flavors cell_macros
  read_lef [require_file $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavor $threshold_flavors {
    read_lef [require_file $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach macro $cell_macros {
    read_lef [require_file $lef_dir/$macro.lef]
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Standard cells first, so that the session's units are picoseconds. The
# macros ship one typical view, which the constraints derate.
proc read_cell_libraries {} {
  global lib_dir threshold_flavors cell_macros corner_tag
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  }
  foreach flavor $threshold_flavors {
    set vt ${flavor}VT
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family date
      read_liberty [require_file $lib_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_${date}.lib.gz]
    }
    read_liberty [require_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib]
  }
  foreach macro $cell_macros {
    read_liberty [require_file $lib_dir/$macro.lib]
  }
}
