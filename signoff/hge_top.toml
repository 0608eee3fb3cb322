# ----------------------------------------------------------------------------
# hge_top.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/hge_top.limits.toml", "signoff/hge_top_bumps.toml", "signoff/hge_top_load.toml"]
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

# The bumps' feed points stand in signoff/hge_top_bumps.toml, generated from
# the routed DEF by scripts/bump_sources.py: one VDD and one VSS bump of 16 um
# in every 40 x 40 um cell, joined to the M9 straps under each pad.

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

# The registers are 32-bit words, so the byte offset of the address is not
# decoded (the interface specification, APB register access).
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "word registers: the byte offset within a word is not decoded"

# The transfer is taken from the setup phase (psel), and pready and pslverr
# come from registers, so they rise in the access phase at the earliest.
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the slave starts each transfer in the setup phase and answers from registers, never before the access phase"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The APB handshake: request from pclk into clk, acknowledge and refuse back,
# each through a 2-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.acknowledge", "u_apb.refuse"]
reason = "4-phase request/acknowledge handshake of the APB crossing"

# Command fields are held in pclk registers while the request is high; the clk
# side loads them only on a synchronized request.
[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_write", "u_apb.hold_addr", "u_apb.hold_wdata"]
reason = "held stable while the request is high, loaded on the synchronized request"

# Read data is held in clk registers while the acknowledge is high; the pclk
# side loads it only on the synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_apb.result_data"]
reason = "held stable while the acknowledge is high, loaded on the synchronized acknowledge"

# The clk side's reset state, synchronized into pclk.
[[crossing]]
scheme = "reset"
from   = ["u_apb.clk_alive"]
modes  = ["func"]
reason = "clk reset state into pclk through a 2-flop synchronizer"

# Each reset input enters its clock through a 2-flop synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst.u_clk_sync.meta"]
modes  = ["func"]
reason = "rst_n synchronized into clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_rst.u_pclk_sync.meta"]
modes  = ["func"]
reason = "presetn synchronized into pclk"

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
# Power intent checks
# ----------------------------------------------------------------------------

# The checks of when a tile-buffer bank reads its macro and when a partition's
# pass clock runs are bound into the partition's bank and pass units. A bench
# may not reach inside the design, so they run as a second bench of the same
# top, on the sustained workload, and count for coverage and mutants. The
# sign-off command leaves a second bench out of a release run.
[[extra_bench]]
top      = "tb_top"
files    = ["model/hge_model_pkg.sv", "tb/tb_top.sv", "tb/power_checks.sv"]
plusargs = ["+test=workload +seed=1 +verilator+rand+reset+2"]

# ----------------------------------------------------------------------------
# APB crossing skew
# ----------------------------------------------------------------------------

# An acknowledge raised at the clk edge that takes the clk side into reset can
# reach pclk one edge after the reset state, which no zero-delay simulation
# shows. The crossing model holds the acknowledge synchronizer's first flop for
# that edge, so this bench reaches inside the design too.
[[extra_bench]]
top      = "tb_top"
files    = ["model/hge_model_pkg.sv", "tb/tb_top.sv", "tb/crossing_delay.sv"]
plusargs = ["+test=apb_grace +acknowledge_late +verilator+rand+reset+2"]

# ----------------------------------------------------------------------------
# Own checks seen to fail
# ----------------------------------------------------------------------------

# A fault's copy of the project lacks the sign-off runs' netlists and
# parasitics, so the measurements there extract the routed layouts listed.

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
build   = "make -f scripts/measure.mk measure-parasitics MEASURE_CORNERS=fast && f=$(make -s -f scripts/measure.mk measure-part-files MEASURE_CORNERS=fast | sed -n 2p) && python3 tests/faults/damage_spef.py $f $f '^kr_data'"
command = "make -f scripts/measure.mk flat-timing MEASURE_CORNERS=fast"
says    = "nets across a partition edge lack parasitics"
needs   = ["build/hge_part/pnr/6_route.def", "build/hge_part/pnr/6_route.v", "build/hge_part/pnr/hge_part.lef",
           "build/hge_part/pnr/hge_part_slow.lib", "build/hge_top/pnr/6_final.def", "build/hge_top/pnr/6_final.v"]

[[fault]]
name    = "partition_cells_moved_to_slvt"
build   = "f=$(make -s -f scripts/measure.mk measure-part-files | sed -n 1p) && python3 tests/faults/swap_to_slvt.py $f $f 0.2"
command = "make -f scripts/measure.mk clock-targets MEASURE_CORNERS=fast CLOCK_CHECKS=vt"
says    = "FAIL SLVT cells hge_part"
needs   = ["build/hge_part/pnr/6_route.def", "build/hge_part/pnr/6_route.v", "build/hge_part/pnr/hge_part.lef",
           "build/hge_part/pnr/hge_part_slow.lib", "build/hge_top/pnr/6_final.def", "build/hge_top/pnr/6_final.v"]
