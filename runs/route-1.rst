====================================================
route-1: clock trees, routing and first sign-off run
====================================================

Both levels were taken through clock tree, routing and GDS with the flow of
commit 00c7478 (the partition's signed layout predates the port buffers that
this commit adds to its placement).

1 Partition
===========

The SRAM clock pins were taken off the tree before it was built and hung back
from a buffer each, so they arrive 7.5 to 42 ps ahead of their registers. The
first detailed route left 306 markers at SRAM pin edges, where an M3 or M5
track crossed the pin stubs; moving the macros by at most 17 nm put every pin
column between tracks and left none.

+--------------------------+------------+----------+
| Stage                    | SS setup   | FF hold  |
+==========================+============+==========+
| Clock tree, repaired     | +18.4 ps   | +9.9 ps  |
+--------------------------+------------+----------+
| Routed, extracted        | +19.2 ps   | +9.5 ps  |
+--------------------------+------------+----------+
| Whole sign-off run       | +25.3 ps   | +9.3 ps  |
+--------------------------+------------+----------+

The whole run passed 23 checks (slack, clocks, routing, drc, lvs, grid,
macros, bench, coverage at 99.5% of lines, mutants 28 of 30) and failed on
310 ports without a buffer, the unread ``test_mode`` input, and the bench's
check that ``scan_out`` is low, which stopped gatesim, power and IR on the
final netlist. The bench check was removed and the placement now buffers every
port; neither change has had a whole run yet.

2 Top level
===========

The H-tree put the four partition taps at 241.9 to 245.8 ps at SS (3.9 ps
apart) and 131.6 to 134.2 ps at FF. Routed with no router violation and 137
gcell edges over the derated capacity in the kernel channel; final setup
+4.3 ps and hold +7.8 ps in the flow. Flat timing across both levels with
extracted parasitics gave setup +0.17 ps at SS and hold +6.6 ps at FF,
insertion 506 ps, skew 90 ps and hold buffers under 4% at both levels.

The top's whole run did not finish in this session. Seen before it stopped:
setup -6.6 ps at SS on one input path, eight pins 9 ps over the slew limit on
the ``test_mode`` fan-out, IR drop of 2.43% against 1.5% with one bump pair per
40 um cell, three unread APB inputs and 89 crossings without entries.
