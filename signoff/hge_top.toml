# ----------------------------------------------------------------------------
# hge_top.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/hge_top.limits.toml"
design  = "designs/hge_top.json"
patience = 3

[files]
synth = "build/hge_top/synth/hge_top.v"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hge_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hge_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# The partition's own memories need their entries at this level too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Hardened partition: its views come from its own layout.
[[macro]]
name = "hge_part"
lef  = "build/hge_part/pnr/hge_part.lef"
lib  = { slow = "build/hge_part/pnr/hge_part_slow.lib", typical = "build/hge_part/pnr/hge_part_typical.lib", fast = "build/hge_part/pnr/hge_part_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Scan ports in functional mode: 20% of the clk period
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.143]
output_ns = [0.0, 0.143]

# Shift mode: the tester drives and strobes every port at 20% of 5 ns.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Own checks seen to fail
# ----------------------------------------------------------------------------

[[fault]]
name    = "partition_turned"
build   = "python3 tests/faults/flip_partition.py build/hge_top/pnr/4_place.def build/hge_top/pnr/4_place.def u_part0"
command = "make -f scripts/checks.mk check-floorplan-top"
says    = "FLOORPLAN CHECK FAIL"
needs   = ["build/hge_top/pnr/4_place.def", "build/hge_part/pnr/hge_part.lef"]

[[fault]]
name    = "output_valid_without_reset"
build   = "python3 tests/faults/drop_reset.py rtl/top/hge_out.sv rtl/top \"m_axis_tvalid <= 1'b0;\""
command = "make -f scripts/checks.mk xcheck"
says    = "control outputs unknown after reset"
