# ----------------------------------------------------------------------------
# hge_top.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/hge_top.limits.toml"
design  = "designs/hge_top.json"
patience = 3

[files]
synth = "build/hge_top/synth/hge_top.v"
def   = "build/hge_top/pnr/6_final.def"
gds   = "build/hge_top/pnr/6_final.gds"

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
gds  = "build/hge_part/pnr/hge_part.gds"
lib  = { slow = "build/hge_part/pnr/hge_part_slow.lib", typical = "build/hge_part/pnr/hge_part_typical.lib", fast = "build/hge_part/pnr/hge_part_fast.lib" }

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# One VDD and one VSS bump in every 40 x 40 um cell of the flip-chip array,
# each on an M9 strap of its net: VDD at (5.2, 10) and VSS at (22.0, 30) um
# within the cell.
[power]
sources.VDD = [
    ["M9", 5.2, 10.0], ["M9", 5.2, 50.0], ["M9", 5.2, 90.0], ["M9", 5.2, 130.0],
    ["M9", 5.2, 170.0], ["M9", 5.2, 210.0], ["M9", 5.2, 250.0], ["M9", 5.2, 290.0],
    ["M9", 45.2, 10.0], ["M9", 45.2, 50.0], ["M9", 45.2, 90.0], ["M9", 45.2, 130.0],
    ["M9", 45.2, 170.0], ["M9", 45.2, 210.0], ["M9", 45.2, 250.0], ["M9", 45.2, 290.0],
    ["M9", 85.2, 10.0], ["M9", 85.2, 50.0], ["M9", 85.2, 90.0], ["M9", 85.2, 130.0],
    ["M9", 85.2, 170.0], ["M9", 85.2, 210.0], ["M9", 85.2, 250.0], ["M9", 85.2, 290.0],
    ["M9", 125.2, 10.0], ["M9", 125.2, 50.0], ["M9", 125.2, 90.0], ["M9", 125.2, 130.0],
    ["M9", 125.2, 170.0], ["M9", 125.2, 210.0], ["M9", 125.2, 250.0], ["M9", 125.2, 290.0],
    ["M9", 165.2, 10.0], ["M9", 165.2, 50.0], ["M9", 165.2, 90.0], ["M9", 165.2, 130.0],
    ["M9", 165.2, 170.0], ["M9", 165.2, 210.0], ["M9", 165.2, 250.0], ["M9", 165.2, 290.0],
    ["M9", 205.2, 10.0], ["M9", 205.2, 50.0], ["M9", 205.2, 90.0], ["M9", 205.2, 130.0],
    ["M9", 205.2, 170.0], ["M9", 205.2, 210.0], ["M9", 205.2, 250.0], ["M9", 205.2, 290.0],
    ["M9", 245.2, 10.0], ["M9", 245.2, 50.0], ["M9", 245.2, 90.0], ["M9", 245.2, 130.0],
    ["M9", 245.2, 170.0], ["M9", 245.2, 210.0], ["M9", 245.2, 250.0], ["M9", 245.2, 290.0],
    ["M9", 285.2, 10.0], ["M9", 285.2, 50.0], ["M9", 285.2, 90.0], ["M9", 285.2, 130.0],
    ["M9", 285.2, 170.0], ["M9", 285.2, 210.0], ["M9", 285.2, 250.0], ["M9", 285.2, 290.0],
    ["M9", 325.2, 10.0], ["M9", 325.2, 50.0], ["M9", 325.2, 90.0], ["M9", 325.2, 130.0],
    ["M9", 325.2, 170.0], ["M9", 325.2, 210.0], ["M9", 325.2, 250.0], ["M9", 325.2, 290.0],
    ["M9", 365.2, 10.0], ["M9", 365.2, 50.0], ["M9", 365.2, 90.0], ["M9", 365.2, 130.0],
    ["M9", 365.2, 170.0], ["M9", 365.2, 210.0], ["M9", 365.2, 250.0], ["M9", 365.2, 290.0],
]
sources.VSS = [
    ["M9", 22.0, 30.0], ["M9", 22.0, 70.0], ["M9", 22.0, 110.0], ["M9", 22.0, 150.0],
    ["M9", 22.0, 190.0], ["M9", 22.0, 230.0], ["M9", 22.0, 270.0], ["M9", 22.0, 310.0],
    ["M9", 62.0, 30.0], ["M9", 62.0, 70.0], ["M9", 62.0, 110.0], ["M9", 62.0, 150.0],
    ["M9", 62.0, 190.0], ["M9", 62.0, 230.0], ["M9", 62.0, 270.0], ["M9", 62.0, 310.0],
    ["M9", 102.0, 30.0], ["M9", 102.0, 70.0], ["M9", 102.0, 110.0], ["M9", 102.0, 150.0],
    ["M9", 102.0, 190.0], ["M9", 102.0, 230.0], ["M9", 102.0, 270.0], ["M9", 102.0, 310.0],
    ["M9", 142.0, 30.0], ["M9", 142.0, 70.0], ["M9", 142.0, 110.0], ["M9", 142.0, 150.0],
    ["M9", 142.0, 190.0], ["M9", 142.0, 230.0], ["M9", 142.0, 270.0], ["M9", 142.0, 310.0],
    ["M9", 182.0, 30.0], ["M9", 182.0, 70.0], ["M9", 182.0, 110.0], ["M9", 182.0, 150.0],
    ["M9", 182.0, 190.0], ["M9", 182.0, 230.0], ["M9", 182.0, 270.0], ["M9", 182.0, 310.0],
    ["M9", 222.0, 30.0], ["M9", 222.0, 70.0], ["M9", 222.0, 110.0], ["M9", 222.0, 150.0],
    ["M9", 222.0, 190.0], ["M9", 222.0, 230.0], ["M9", 222.0, 270.0], ["M9", 222.0, 310.0],
    ["M9", 262.0, 30.0], ["M9", 262.0, 70.0], ["M9", 262.0, 110.0], ["M9", 262.0, 150.0],
    ["M9", 262.0, 190.0], ["M9", 262.0, 230.0], ["M9", 262.0, 270.0], ["M9", 262.0, 310.0],
    ["M9", 302.0, 30.0], ["M9", 302.0, 70.0], ["M9", 302.0, 110.0], ["M9", 302.0, 150.0],
    ["M9", 302.0, 190.0], ["M9", 302.0, 230.0], ["M9", 302.0, 270.0], ["M9", 302.0, 310.0],
    ["M9", 342.0, 30.0], ["M9", 342.0, 70.0], ["M9", 342.0, 110.0], ["M9", 342.0, 150.0],
    ["M9", 342.0, 190.0], ["M9", 342.0, 230.0], ["M9", 342.0, 270.0], ["M9", 342.0, 310.0],
    ["M9", 382.0, 30.0], ["M9", 382.0, 70.0], ["M9", 382.0, 110.0], ["M9", 382.0, 150.0],
    ["M9", 382.0, 190.0], ["M9", 382.0, 230.0], ["M9", 382.0, 270.0], ["M9", 382.0, 310.0],
]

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

[[fault]]
name    = "partition_spef_without_kernel_row_nets"
build   = "make -f scripts/measure.mk measure-parasitics && python3 tests/faults/damage_spef.py \"$(make -s -f scripts/measure.mk measure-part-files MEASURE_CORNERS=fast | sed -n 2p)\" build/measure/faults/hge_part.spef '^kr_data'"
command = "make -f scripts/measure.mk flat-timing MEASURE_CORNERS=fast MEASURE_PART_SPEF=build/measure/faults/hge_part.spef"
says    = "nets across a partition edge lack parasitics"

[[fault]]
name    = "partition_cells_moved_to_slvt"
build   = "python3 tests/faults/swap_to_slvt.py \"$(make -s -f scripts/measure.mk measure-part-files | sed -n 1p)\" build/measure/faults/hge_part_slvt.v 0.2"
command = "make -f scripts/measure.mk clock-targets MEASURE_CORNERS=fast CLOCK_CHECKS=vt MEASURE_PART_NETLIST=build/measure/faults/hge_part_slvt.v"
says    = "FAIL SLVT cells hge_part"
