================================================================
kernel-1: the kernel server by macro row and the 13.5 um channel
================================================================

Runs clock-1 and route-6 showed the top's kernel channel at its derated
capacity by the design of the kernel server: a shared row register fed by all
four kernel macros made each of the 256 row bits cross the channel about four
times, and the route stage's global route ended with no edge over by a track
or two. This record follows the change that gives that margin back and the
spine area that the channel had been widened by. It covers commits 9d4b0d8
(RTL), 75442d5, a320d28 and d097392 (flow). Every experiment below ran the top alone,
at four threads, on release 1.2's partition views, which the change leaves
as they are. The whole ``make signoff`` of the result is run release-6.

1 Data flow
===========

Each macro row now has its own command register copy, 2:1 column select,
row register and clock gate (specification, section 3.2.1). The selected
data of each macro row crosses the gap between the rows once, and a kernel
word write crosses as the word and its index and is merged in each row. The
kernel data flow's own wires across the gap fall from about 1,040 to about
580. The synthesized netlist keeps that structure: the D input of
``g_row[0].data[150]`` is one AO32 of the lower row's column select and of
the upper row's, each a single net (fanout 2 and 3).

The change keeps every port cycle for cycle: ``make kernel-equiv`` proves it
against release 1.2's kernel server with the macros as cut points (ten abc
pdr jobs, all PASS, 376 s). The write data into the kernel macros is a
two-cycle path, proven by ``make kernel-write-proof``.

2 Channel width and the router
==============================

With the new data flow alone, the busiest row of the channel stood at about
90% of its derated vertical tracks at every width tried, as the following
table shows (grt stage, route stage).

===========  =================  ===========================================
Channel      Busiest row        Result
===========  =================  ===========================================
19.5 um      91.7%, 92.0%       ECO stopped: 7 edges over at the gate feeds
15.0 um      90.5%, 90.6%       ECO stopped
14.5 um      93.3%, 94.5%       ECO stopped
13.5 um      87.7%, 87.9%       ECO stopped: 1 edge over
===========  =================  ===========================================

A wider channel drew more nets into it, nets that can also run over the
macros on M5 and M7. The use of the channel is therefore set by the router's
preference, not by the data flow's need, and no width gives the 15% margin
by itself. Two ways to hold tracks back were tried on the same clock tree
database at 13.5 um.

========================================  ============  ======================
Setting                                   Busiest row   Edges over capacity
========================================  ============  ======================
None                                      90.3%         0
Region adjustment 0.15 on M3, M5, M7      76.0%         12, at the channel's
                                                        mouths
Region adjustment 0.06 and 0.09, region   83 to 85%     5 to 8, at the
1.2 or 2.4 um inside the block                          region's ends
Every 7th vertical track obstructed       80.6%         0
Every 5th vertical track obstructed       75.8%         0
========================================  ============  ======================

The router's region adjustment takes capacity away at the region's edges as
well (run record route-5 saw the same), so the reserve is made of routing
obstructions over single tracks, which leave the gcell grid alone. With a
seventh of M3 held as well, the case of section 4 left one horizontal edge
over in the channel, so the reserve holds M5 and M7 tracks only and M3 stays
whole for the cells' pins. The obstructions were first made at the
floorplan, where they held the grid generator off the channel's M5 straps
(three short straps a net in place of four whole ones), and the top's IR
drop rose to 2.78% (section 3). They are now made after the grid, on the
signal tracks that no strap covers.

3 Timing and the last edges
===========================

The first flows on the new RTL missed setup by 221 ps at the route stage at
19.5 um. Three causes were read from the paths:

* The write data into the kernel macros took a chain of hold buffers behind
  a single-cycle path from ``access_word``. It is now a proven two-cycle
  path.
* Half of the upper source FIFO's staging registers were placed 100 um
  below it, and its SRAM clock then hung on a lower tap (-207 ps on
  ``u_fifo2`` ``we_in``). Each FIFO's logic now has a region beside its
  macro.
* The constraints choose the port budgets' reference register when they are
  read. Read before any parasitics, they chose one that stood at 631 ps
  against a mean near 460 once routed: the final report missed two input
  paths by 13 ps, and in the first attempt at release-6 the grt stage missed
  the upper partitions' scan inputs by 68 ps. The grt, shift, route, ECO and
  final stages now read them again on routed wires.

On the netlist of release-6 the flow still left one to three edges a track
over capacity, in the lower macro row's write pin zone of the channel
(y = 112 to 141 um). Cells in the channel (about 1,400 of the kernel, 660 of
the output unit) and 1,763 hold buffers of the shift mode filled its tracks.
The top's scan chains now run through one clock net's registers after
another (609 hold buffers at grt in place of 1,500), and the kernel's cells
take two sites of padding on each side. The following table gives the runs
on that netlist.

=====================================  ============  =====================  ==============
Flow                                   Busiest row   Result                 Final report
=====================================  ============  =====================  ==============
Reserve, constraints read again        81.0%         route: 3 edges over
Same, reserve 0.20 or 0.15             81.1%, 85.1%  route: 2 edges; grt
                                                     over 85%
Channel 14.5 or 15.5 um, spine 90 um,  82.4%         grt or route: 1 to 10
without or with padding                              edges
Chains by clock net, padding 1 site    81.0%, 82.2%  passes                 +11.8 / +8.0 ps
Chains by clock net, padding 2 sites   78.0%, 78.5%  passes                 +11.8 / +8.9 ps
Same, padding 3 sites                  81.2%         ECO: 4 edges over
Padding 2, soft blockage at 50%        none          grt: 31 edges over
Padding 2, write merged in the row     79.7%         ECO: 3 edges over
registers (RTL variant)
=====================================  ============  =====================  ==============

The fifth row was commit a320d28, whose whole ``make signoff`` (the second
attempt at run release-6) passed every global route but failed the top's IR
drop: 2.78% VDD and 2.70% VSS against 1.5%, at the H-tree's bar ends in the
channel, because the reserve made at the floorplan had taken the channel's
M5 straps. With the reserve made after the grid the following runs were
made on the same netlist.

==========================================  ============  ======================  ==============
Flow                                        Busiest row   Result                  Final report
==========================================  ============  ======================  ==============
A quarter of M5 and M7 held, padding 2      78.0%         ECO: 3 edges over
Same, padding 1                             not read      ECO passed, final not
                                                          run (disk full)
Same, padding 3                             not read      route: 2 edges over
A fifth of M5 and M7 held, padding 2        79.4%         passes                  +14.6 / +8.3 ps
==========================================  ============  ======================  ==============

The last row is commit d097392 (95 tracks held). ``signoff run --only ir``
on its layout gives 1.25% (limit 1.5%), against 1.02% in release-5, whose
channel was 6 um wider with a fourth M5 strap a net.

4 The clock gate case of run clock-1
====================================

Run clock-1 fed the output CORDIC's clock gate from its nearest tap at the
clock tree stage, and release 1.2's route stage then stopped on one edge
over. The same change was run on each flow of this record. The first three
rows ran on the first netlist of the new RTL and before the grt stage
checked its own global route.

=====================================  ============  ==========================
Flow                                   Busiest row   Result
=====================================  ============  ==========================
Old netlist, reserve 0.15 on M3-M7     77.3%         route: 1 horizontal edge
Old netlist, reserve 0.12 on M3-M7     79.8%         passes, +24.4 / +7.7 ps
Old netlist, reserve 0.25 on M5, M7    77.1%         passes, +14.4 / +9.2 ps
Release-6 netlist, padding 2           78.5%         route: 1 edge over
                                                     (y = 206 um)
Release-6 netlist, padding 3           77.5%         passes, +16.2 / +7.5 ps
Release-6 netlist, 15.5 um channel     83.4%         passes, +17.8 / +7.7 ps
Reserve after the grid, a quarter      78.6%         passes, +16.2 / +8.0 ps
Reserve after the grid, a fifth        79.1%         passes, +18.0 / +9.8 ps
(landed, d097392)
=====================================  ============  ==========================

The landed flow routes this case with no gcell edge over capacity in any
global route, and its busiest channel row stays at 79.1%. The flows before
it show how narrow that is: several routed the moved gate and failed the
normal case, or the reverse, each by one to three edges a track over.
Every local peak of the channel is within a few tracks of capacity, so the
margin that the reserve gives is an average over each row, not a free track
in every gcell.

5 Not checked here
==================

The experiments used the flow's own timing and global routes. Sign-off,
flat timing and the detailed route's results of the landed flow are those
of run release-6.
