# ----------------------------------------------------------------------------
# hge_part.toml: sign-off configuration of the partition
# ----------------------------------------------------------------------------

include = "signoff/hge_part.limits.toml"
design  = "designs/hge_part.json"
patience = 3

[files]
synth = "build/hge_part/synth/hge_part.v"
def   = "build/hge_part/pnr/6_route.def"
gds   = "build/hge_part/pnr/hge_part.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hge_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hge_part_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

# The partition's resets come from the top's synchronizers, which own the
# test_mode bypass, so no partition logic reads test_mode. The port stays so
# that every partition of the family keeps the interface's test port list.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer; its reset is bypassed at the top"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The partition constraints give every port 35% of the period outside and the
# inputs an early budget of -30 ps.
[[timing.port]]
name      = "*"
input_ns  = [-0.03, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Power intent checks
# ----------------------------------------------------------------------------

# The checks of when a tile-buffer bank reads its macro and when a partition's
# pass clock runs are bound into the partition's bank and pass units. A bench
# may not reach inside the design, so they run as a second bench of the same
# top, on the sustained workload, and count for coverage and mutants. The
# sign-off command leaves a second bench out of a release run.
[[extra_bench]]
top      = "tb_part"
files    = ["model/hge_model_pkg.sv", "tb/tb_part.sv", "tb/power_checks.sv"]
plusargs = ["+test=workload +seed=1 +verilator+rand+reset+2"]

# ----------------------------------------------------------------------------
# Own checks seen to fail
# ----------------------------------------------------------------------------

[[fault]]
name    = "scan_input_tied_low"
build   = "python3 tests/faults/retie_scan_input.py build/hge_part/pnr/4_place.v build/hge_part/pnr/4_place.v 5000"
command = "make -f scripts/checks.mk scan-sim-part"
says    = "scan shift failed"
needs   = ["build/hge_part/pnr/4_place.v"]

[[fault]]
name    = "negative_slack_unlisted"
build   = "sed -i 's/^worst slack max .*/worst slack max -5.0/' build/hge_part/pnr/reports/*_timing.rpt"
command = "python3 scripts/layout_reports.py build/hge_part/pnr signoff/pending"
says    = "FAIL hge_part: setup slack -5.0"

[[fault]]
name    = "spare_resized"
build   = "sed -i 's/spare_g05_inv_1 INVx2_ASAP7_75t_R/spare_g05_inv_1 INVx4_ASAP7_75t_R/' build/hge_part/pnr/6_route.def"
command = "make -f scripts/checks.mk check-spares-part"
says    = "SPARE CHECK FAIL"
needs   = ["build/hge_part/pnr/6_route.def", "build/hge_part/pnr/4_1_spares.def"]
