=========================================================
route-3: top level on the signed partition, and sign-off
=========================================================

The top level was rebuilt on the views of the signed partition (route-2) and
taken through its whole sign-off run three times, with the flow of commits
c51004f (first run) and 5083f72 (second and third runs; the third on commit
2a2fb6d, with the faults and the bench of section 4). The third gave
SIGNOFF OPEN.

1 Outline
=========

With the partition at 149.688 x 159.840 um, the die is 395.388 x 329.670 um
(130,348 um2), two partitions and the 96 um spine wide and two partitions and
the 10 um channel high. The H-tree puts the four partition taps within 3.1 ps
at SS and 2.0 ps at FF.

2 Timing
========

The first routed top on the new partition views missed setup by 8.1 ps after
its repairs. The worst paths ended at the table broadcast registers:

.. code-block:: text

   u_regs.part_ready[2]$_DFF_P_/CLK    491.4 (launch, propagated)
   u_regs._1136_/Y (OR2x2)              771.6
   rebuffer5695/Y (fan-out 26)         1034.0
   u_regs.cfg_data[110]$_DFFE_PP_/D    1094.0   required 1085.9   slack -8.1

The load enable of the 168 ``cfg_addr`` and ``cfg_data`` registers came from
the partitions' ready bits through an AND and a buffer tree, into a local
tree 30 ps earlier than the launching one. Since the APB crossing holds the
command's address and data until the next command, the table word is now
taken in the command's first cycle and only ``cfg_valid`` waits for the
partitions (commit 78649a4, the last RTL change). A new stage then repairs
the routed database in rounds, each on fresh extraction, until setup, hold,
slew and capacitance are met.

+------------------------------+-------------+-------------+
| Build                        | SS setup    | FF hold     |
+==============================+=============+=============+
| before the RTL change        | -8.1 ps     | +7.7 ps     |
+------------------------------+-------------+-------------+
| after, routed (first run)    | +7.3 ps     | +9.2 ps     |
+------------------------------+-------------+-------------+
| M8 and M9 at 6.4 um, 2 rounds| +4.3 ps     | +9.2 ps     |
+------------------------------+-------------+-------------+

3 First whole run
=================

Slack, clocks, crossings, structure, routing, LVS, bench, coverage and
gatesim passed; electrical and IR drop failed:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 374 s
           fail slew/func/SS: 7 pins over; worst u_fifo3._0565_/B 0.5004 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 918 s
           fail drop/VDD: 7.2343 % (at most 1.5), 50.6 mV at u_part2 (74.844, 250.101)
           fail drop/VSS: 7.2634 % (at most 1.5), 50.8 mV at u_part1 (320.544, 79.893)

The slew miss was one reset net of 100 um whose NAND2x1 driver a setup repair
had left after routing; the flow's own final report showed it too. Slew and
capacitance are now repaired after every timing repair, and an ECO round runs
while any violation remains.

The IR figure is that of the nodes at the partitions' centres: the check
draws each partition's 190.7 mW there, and the top's cells at the
partitions' edges read under 1 mV. The project's own model of the top grid
(``make partition-ir``) spreads each partition's power over the vias to its
supply pins, and read 2.89% VDD and 3.62% VSS at the pins with M8 and M9 at
10 um, worst at the die corners, farthest from the bumps. With the straps at
6.4 um it reads 2.03% and 2.32%, still over the top's 1.5% share. Each
partition draws 8 W/mm2, 158 mW of it the SRAM models' Liberty power, so the
figure is an estimate; the item stays open in the pending list.

4 Second whole run
==================

With slew repaired in the ECO rounds and M8 and M9 at 6.4 um, electrical
passed and IR drop read 6.39% VDD and 6.30% VSS at the partitions' centre
nodes, which the pending list holds open with its cause:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 584 s
   PASS  slack        36 of 36 items passed, 617 s
   OPEN  ir           0 of 2 items passed, 1457 s
           fail drop/VDD: 6.394 % (at most 1.5), 44.8 mV at u_part3 (320.544, 250.101) [open: tool: ...]
           fail drop/VSS: 6.3014 % (at most 1.5), 44.1 mV at u_part1 (320.544, 79.893) [open: tool: ...]

The run passed 28 checks: slack (setup +24.1 ps at SS, hold +8.7 ps at FF),
clocks (skew 49.4 ps, port skew 28.0 ps), electrical, crossings, bench,
coverage (99.4% of lines, 98.6% of branches), mutants (90% and 75% killed),
gatesim, LVS, DRC (no marker outside the stock blocks' rules, on 264 of the
die's 1,320 windows), levels and routing. It ended SIGNOFF FAIL on the
faults check:

.. code-block:: text

   ERROR faults       2 of 4 items passed, 24 s
           error partition_cells_moved_to_slvt: the command fails without the fault: make: *** No rule
           to make target 'build/measure/hge_part/.spef', needed by 'measure-parasitics'.  Stop.
   SIGNOFF FAIL hge_top (not signed off): 28 passed; failed: faults; open: ir

The command runs each fault in a copy of the project that lacks the sign-off
runs' netlists and parasitics, so the two measurement faults found nothing
to measure. They now damage the partition's SPEF and netlist in place, and
the measurements extract the routed layouts that the faults list; the faults
check alone then passed 4 of 4 (commit cb803b8). One survivor of the top's
mutation check (a reorder swap's line valid kept through reset) is caught by
the bench since commit ec6fb16; the other six change no port at the
specified clocks, as the commit gives.

The third whole run, on the same layout, passed every check but IR drop,
which the pending list holds open:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3102 s
   PASS  drc          3 of 3 items passed, 3786 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 210 s
   SIGNOFF OPEN hge_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

5 Measurements across both levels
=================================

Flat timing read both levels' final netlists from their sign-off runs, with
each partition copy's SPEF read under its instance path. The clock targets
were measured on the same data.

+------------------------------------------+-------------+-------------+
| Figure                                   | SS          | FF          |
+==========================================+=============+=============+
| Setup WNS, flat                          | +19.6 ps    | +161.0 ps   |
+------------------------------------------+-------------+-------------+
| Hold WNS, flat                           | +14.0 ps    | +8.7 ps     |
+------------------------------------------+-------------+-------------+
| Register to register between levels,     | +31.5 ps    | +375.9 ps   |
| setup                                    |             |             |
+------------------------------------------+-------------+-------------+
| Register to register between levels,     | +125.7 ps   | +84.3 ps    |
| hold                                     |             |             |
+------------------------------------------+-------------+-------------+
| Insertion delay, most                    | 524.8 ps    | 320.2 ps    |
+------------------------------------------+-------------+-------------+
| Skew over both levels                    | 98.1 ps     | 68.5 ps     |
+------------------------------------------+-------------+-------------+
| Partition taps, spread                   | 4.3 ps      | 3.0 ps      |
+------------------------------------------+-------------+-------------+

Hold buffers are 4.7% of the partition's cell area and 4.2% of the top's, and
SLVT cells 13.7% and 4.2% of the cells. The floorplan and scan checks, the
scan shift through the routed netlists of both levels and the four-state
reset check passed. The own model of the top grid read 2.03% VDD and 2.32%
VSS at the partitions' pins, over the top's 1.5% share. Zeroing one layer's
resistance at a time in the model left 0.6% to 1.8% on one net or the other,
so no single layer carries the drop: the corners of the die, where the
partitions' outer corners are fed from one side only, would need more strap
metal on M7 to M9 or bumps nearer the edges.
