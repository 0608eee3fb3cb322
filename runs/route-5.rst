=================================================================
route-5: the top grid over the partitions, and the channel mouths
=================================================================

This record covers one change to the top level's power grid, which brings
the sign-off command's IR drop at the top within its limit, and a study of
the top's remaining global-route overflow, which changed nothing. The
partition, the synthesis and the floorplan are those of release-1.

1 IR drop at the partitions' supply pins
========================================

1.1 Cause
---------

In release-1 the sign-off command read 2.01% of drop on VDD and 1.98% on
VSS at the top (limit 1.5%), against 0.64% and 0.73% in the project's own
model, which spreads each partition's load over all its supply vias. The
command joins a partition's load to one node at the middle of each of its 30
M6 supply straps (route-4, section 2.2). The top's core grid crossed those
straps with M7 straps every 10.8 um, so the nearest M6-M7 via lay 2.84 um
from that node in ``u_part0`` and ``u_part2``, and 5.26 and 5.54 um on
either side in ``u_part1`` and ``u_part3``. The sign-off command's sheet
resistance of M6 is 0.38 ohm a square, and a strap of 0.288 um then puts
3.75 ohm between the node and the via in ``u_part0``, through which 2.2 mA
flowed: 8.3 mV of the 14.1 mV read at the worst partition came from the
partition's own M6 pin, ahead of the top's grid.

The same length of M6 is what a partition's real current crosses between
its own M5 straps and the top's vias; with the load spread evenly it costs
far less, but it halves with every halving of the M7 pitch either way.

1.2 Change
----------

``flow/top/pdn.tcl`` now gives the partitions a macro grid of their own with
M7 straps of 0.544 um every 5.4 um (half the core pitch), joined down to
the partitions' M6 pins and up to the core's M8. The first strap's offset is
computed from the partition's width so that a VDD and a VSS strap stand
0.544 um on either side of the partition's vertical centre line, which holds
for both orientations (``MY`` in the west column, ``R0`` in the east). The
core grid's M7 straps are cut back over the partitions by the router's
grid generator; it reported no conflict. Over each partition the top now has
27 VDD and 27 VSS straps on M7, against 14 and 14 before, and 2,060 vias of
each net inside the outline, against 1,345.

1.3 Results
-----------

The top was rebuilt from its grid stage on the release-1 partition and
synthesis (commit 25ee82a) and checked by a partial sign-off run
(``--only grid,routing,ir,drc,lvs,macros,slack,electrical``), in which all
eight checks passed (setup +18.6 ps at SS, hold +7.8 ps at FF, DRC and the
traced LVS clean). Its IR figures equal those of an experiment run of the
same change before it was committed.

======================================  ================  ================
Figure                                  release-1         this change
======================================  ================  ================
Sign-off IR, VDD                        2.01% (14.1 mV)   1.02% (7.14 mV)
Sign-off IR, VSS                        1.98% (13.9 mV)   0.98% (6.83 mV)
Own model, VDD at partition pins        0.64%             0.52%
Own model, VSS at partition pins        0.73%             0.66%
Own model on the Liberty load, VDD      2.03% (fails)     1.65% (fails)
Own model on the Liberty load, VSS      2.32% (fails)     2.08% (fails)
Model against command, VDD (mean, 90%)  -0.44 mV, 0.90    -0.44 mV, 0.91
Model against command, VSS (mean, 90%)  -0.48 mV, 0.84    -0.49 mV, 0.84
Final-stage slack, setup / hold         +14.9 / +7.8 ps   +14.9 / +7.8 ps
Detailed-route violations               0                 0
======================================  ================  ================

The command's voltage file now gives the partitions' terminals:

.. code-block:: text

   u_part0,VDD,M1,74.8440,80.2770,0.693300
   u_part1,VDD,M1,320.5440,80.2770,0.693587
   u_part2,VDD,M1,74.8440,250.1010,0.692857
   u_part3,VDD,M1,320.5440,250.1010,0.693146

and on the strap of ``u_part0`` at y = 82.977 um that route-4 showed, the
current leaves the strap's middle node for the VDD strap 0.544 um away:

.. code-block:: text

   M6,74.8440,82.9770,M6,75.3880,82.9770,2.810e-03
   M6,75.3880,82.9770,M7,75.3880,82.7800,2.265e-03

So the command's figure falls within 1.5% with the specified load, and the
'tool:' row ``hge_top:ir:drop/*`` is removed from the pending list. The
command still joins each partition's load at the straps' middles; the
project's model (``make partition-ir``) stays as the check of the load's
spread, and still fails on the partitions' whole Liberty load, as it must.

2 Global route at the channel mouths
====================================

The top's global route just before detailed routing ends with 29 gcell
edges (36 tracks) over derated capacity, against zero; detailed routing is
clean. The grid change of section 1 does not touch the spine, and the count
stayed at 29.

2.1 Where the overflow is
-------------------------

The congestion report of that route puts 14 vertical edges in one gcell row
at the top mouth of the kernel channel (y 253.65 to 254.22 um, x 189 to
198 um; the upper kernel macros end at y = 253.872 um), 11 horizontal edges
in the gcell columns at the kernel macros' channel-facing edges (x 186.96
and 206.91 um, y 88 to 131 um), and one vertical edge inside the channel.
Each edge is 1 or 2 tracks over.

* The horizontal edges at the macro edges have a derated capacity of 7
  tracks, which is M6 alone (M2 and M4 are blocked by the macros there).
  Their nets are the kernel's read data (``rd_out`` pins into the channel's
  select logic) and the wires between the channel's logic and the port
  registers in the 5 um strips between the macros and the partitions,
  including scan links, which cross the macros on M6.
* The vertical edges at the top mouth carry the output stage's wires from
  its logic in the channel to its registers just above the mouth, and the
  logic of ``u_fifo2``, which the placer put at the mouth. The route guides
  show M7 carrying 6 to 7 wires in each gcell column there, of 8.9 tracks
  (7.6 after derating). The columns at x = 194.94 and 196.08 um have a
  capacity of 3: they hold the core's M7 straps (195.13 to 195.67 and
  196.22 to 196.76 um) and a VDD M5 strap (194.83 to 194.95 um). What else
  limits M3 and M5 in that row, which lies in the channel, was not found.

2.2 Experiments
---------------

Each experiment changed one thing on the committed flow and ran the top
from the stage that it touches to the end. The count is that of the route
stage's first global route, the one that the pending row gives.

=====================================================  ========  =========================
Change                                                 Edges     Remark
=====================================================  ========  =========================
None (committed flow)                                  29        detailed route clean
Full-capacity region 1 um past the macros' top and     21        3 detailed-route
bottom edges, as its x edges are                                 violations left
Same region 3 um past those edges                      45
Same region snapped outward to whole gcells            72        28 edges at the bottom
                                                                 mouth
Soft blockage 3 um deep over both mouths               98
Same, with the region 3 um past the edges              112
Placement density 0.50 (from 0.60)                     48
Routability-driven global placement                    29        placement unchanged
Global route with 100 and 300 congestion rounds        29        same result
=====================================================  ========  =========================

No change removed the overflow. Keeping cells out of the mouths made it
much worse, since their logic then sits farther from the channel and its
wires cross more gcells; a lower density spread the channel's logic into the
mouths. Moving the full-capacity region's edge moved the overflowed row with
it, or to the other mouth. The one change that lowered the count (21)
left the detailed router with violations, so it was not adopted.

2.3 The channel's region adjustment
-----------------------------------

After run release-2, one more experiment left out the channel's region
adjustment (``flow/top/route_capacity.tcl``), which since route-3 was meant
to keep the channel's full capacity on M2 to M5. The router's resource
table shows that the adjustment does the opposite: with it the derated
resources are lower, not higher.

=====  ==================  =====================
Layer  With the region     Without the region
=====  ==================  =====================
M2     532,835             533,525
M3     715,404             716,041
M4     534,183             534,799
M5     852,750             855,547
=====  ==================  =====================

A second try with a region of share 0 for M6 over the kernel macros
lowered M6 from 618,768 to 612,244 and gave 606 overflowed edges, which
confirms that a region adjustment of 0 takes capacity away. Without the
channel region the row of overflowed edges at the channel's top mouth is
gone, and the route stage's first global route ends with 11 edges: six
horizontal ones at the macros' channel-facing edges (M6 alone, one track
over) and five vertical ones inside the channel at y = 146 to 148 um, one
track over. With the upper layers' derating also lowered from 0.15 to
0.10, which the six M6 edges bind, it ends with 3.

=================================================  ========  ==================
Change                                             Edges     Final stage
=================================================  ========  ==================
None (release-2)                                   29        +14.9 / +7.8 ps
Channel region left out                            11        +14.2 / +8.5 ps
Same, upper layers derated by 0.10 (from 0.15)     3         +14.9 / +8.2 ps
=================================================  ========  ==================

Detailed routing was clean in both experiments. The second was also taken
through a whole sign-off run of the top (``signoff run
signoff/hge_top.toml --record`` in a scratch clone of commit c5c937a with
those two settings changed, on release-2's partition and synthesis):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3078 s
   PASS  faults       4 of 4 items passed, 162 s
   SIGNOFF PASS hge_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   setup_slack_ns=0.011682 hold_slack_ns=0.008008 cell_area_um2=4648.5

Its top setup slack is +11.7 ps against release-2's +18.6 ps (6.9 ps
less), hold +8.0 ps against +7.8 ps, and the IR drop is unchanged. Flat
timing and the project's own steps were not run on it. Neither change is
adopted in release 1.1: the layout change needs ``make signoff`` end to
end, and the loss of top setup needs its cause read from the paths first;
neither could follow in the same session. The settings' comments now say
what the region adjustment does.

The pending row ``top-global-route`` stays, with release-2's figure and
these experiments' best.
