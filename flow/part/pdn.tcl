# ----------------------------------------------------------------------------
# pdn.tcl: partition power grid, M1 to M6
# ----------------------------------------------------------------------------

source flow/part/settings.tcl
source flow/platform.tcl
source flow/procs.tcl
set_thread_count $thread_count

read_db $result_dir/2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach rail [list $rail_m1 $rail_m2] {
  lassign $rail layer width
  add_pdn_stripe -grid core -layer $layer -width $width -followpins
}
foreach strap [list $strap_m5 $strap_m6] {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Bank and table supply pins are M4 bars, joined to the M5 straps over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $result_dir/3_pdn.odb
