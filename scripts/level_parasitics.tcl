# ----------------------------------------------------------------------------
# level_parasitics.tcl: SPEF of one level from its layout
# ----------------------------------------------------------------------------

source scripts/measure_views.tcl
set_thread_count [measure_setting THREADS 4]

set def_file  [require_file [measure_setting DEF ""]]
set spef_file [measure_setting SPEF ""]
set part_lef  [measure_setting PART_LEF ""]
set source    [measure_setting PARASITICS placement]

read_cell_lefs
if {$part_lef ne ""} {
  read_lef [require_file $part_lef]
  read_liberty [require_file [measure_setting PART_LIB ""]]
}
read_cell_libraries
read_def $def_file
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed layout is extracted; a placed one gets the placement estimate,
# which is all there is before routing.
file mkdir [file dirname $spef_file]
switch $source {
  placement {
    estimate_parasitics -placement -spef_file $spef_file
  }
  extraction {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
  }
  default {
    puts "MEASURE ERROR: parasitics must be placement or extraction, not $source"
    exit 2
  }
}
require_file $spef_file
puts "wrote $spef_file ($source)"
