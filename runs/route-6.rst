======================================================
route-6: no overflow ahead of the top's detailed route
======================================================

In release-2 the top's global route just before detailed routing ended with
29 gcell edges over derated capacity, and detailed routing then routed clean.
This record finds where the rest of that overflow came from and gives the
four changes of commit 63bae8f, after which the route stage's first global
route ends with none. The route stage now stops when an edge is over. The
partition and the synthesis are those of release-2; the rebuild of both
levels and its sign-off are run release-3.

1 Method
========

Each experiment copied the flow, changed it as the table below gives, and
ran the top from its floorplan to its final stage at four threads (about 90
seconds a run). The figure is the total of the router's final congestion
table after the first global route of a stage, which counts tracks over
derated capacity; every edge over was one track over, so it also counts
edges. The route stage's figure is the one that matters, since its guides
go to the detailed router. Two runs of the same flow gave the same DEF, so
differences between rows are the changes' own, but neighbouring settings
can move one overflowed edge from row to row, and only changes with a cause
were kept.

The study also found that the database keeps the congestion markers of a
stage's global route, and a later global route without congestion writes
no report of its own: its report file is then the older one, or the router
prints a warning that the markers in it are old. The route stage now
removes the old markers and the old report first.

2 Where the overflow was
========================

With the channel's region adjustment left out (route-5, section 2.3), 11
edges were left: horizontal ones at the kernel macros' channel-facing edges
and vertical ones inside the channel between y = 124 and 152 um. The
congestion report and the route guides showed the following.

* The horizontal edges lie in the gcell column that the macro edge cuts,
  where M6 is the only free horizontal layer. They carry the kernel macros'
  read data (``rd_out`` pins, 0.14 um apart on M4 on the channel edge), the
  row register's wires to the port registers in the 5 um strips beside the
  partitions, which cross the macros on M6, and scan links. The placer put
  the channel's cells against the 1.08 um halo, so the gcells where the
  pins' wires turn were shared with those cells' pins.
* At y = 152 um, 883 distinct nets cross the channel vertically in the
  guides: 488 of the kernel store, 361 buffered segments, most of them of
  kernel nets, and 25 of the output stage. The cause is the data flow: the
  upper macros' read data (512 wires) run down to the row select below, the
  row runs up to the upper partitions' port registers, and the write data
  join all four macros. Across the whole channel width the guides use
  nearly every track there, while the vertical layers over the macros use
  about a quarter of theirs. Reaching those needs M6 across the macro edges.
* In the channel, the core's M7 strap pair (x 195.13 to 196.76 um) and the
  M5 strap pairs each take most of a gcell column's tracks on their layer.

3 Experiments
=============

The table gives each change on the release-2 flow without the channel's
region adjustment, and the sum of tracks over derated capacity after the
first global route of the grt stage (ahead of timing repair) and of the
route stage (ahead of detailed routing). The last column gives the final
stage's worst setup and hold slack from the flow's own report. Every run
routed with no detailed-route violation.

=================================================================  ====  =====  ==============
Change                                                             grt   route  Final (ps)
=================================================================  ====  =====  ==============
None (release-2 with the channel region)                           n/a   29     +14.9 / +7.8
Channel region left out (base of the rows below)                   5     11     +14.2 / +8.5
Upper layers derated by 0.10 (from 0.15)                           1     3      +14.9 / +8.2
M6 alone derated by 0.10                                           2     6      +11.0 / +8.3
Upper layers 0.10, lower layers 0.20 (from 0.25)                   2     5      +13.8 / +8.2
Upper layers 0.10, channel 20.5 um (from 19.5)                     3     8      n/a
Lower kernel macros flipped, read ports facing the gap             12    17     +15.0 / +7.3
Pin strip 1 um beyond the halo                                     1     5      +15.1 / +8.3
Pin strip 2 um                                                     3     1      +14.5 / +8.4
Pin strip 2 um, upper layers 0.10                                  0     1      +15.8 / +8.5
Pin strip 1 um, upper layers 0.10                                  1     6      +14.3 / +9.8
Pin strip 3 um, upper layers 0.10                                  0     1      +15.6 / +6.9
Pin strip 2 um, upper layers 0.10, M7 straps moved 6.4 um          9     2      +14.8 / +10.1
Pin strip 2 um, lower kernel macros flipped                        2     5      +14.8 / +7.9
Pin strip 2 um, channel 21.5 um                                    2     7      +15.4 / +7.7
Pin strip 2 um, no M7 straps over the channel                      1     1      +15.0 / +8.6
Same, channel 20.5 um                                              6     4      +13.4 / +7.9
Same, channel 21.5 um                                              7     8      +14.9 / +7.3
Pin strip 2 um, no M7 straps over the channel, upper layers 0.10   2     0      +15.1 / +9.6
Same, channel 20.5 um                                              3     3      +14.9 / +7.7
Same, pin strip 3 um                                               0     0      +12.9 / +8.2
=================================================================  ====  =====  ==============

The pin strip removed the horizontal overflow at the macro edges on its own
(the rows with a 2 um strip have none there). Flipping the lower macros
moved the read ports next to the gap, where the read data of all four
macros then crowded the macro edges. A wider channel took width from the
strips beside the partitions and drew more of the spine's logic into the
channel, and the overflow rose. Moving the core's M7 straps by 6.4 um left
horizontal edges over at the east macro edge with a capacity of 1 track,
for a cause that was not found.

4 Change
========

Commit 63bae8f adopts the row with the 2 um strip, no M7 straps over the
channel and the upper layers at 0.10. The 3 um strip also ended with none,
but cost 2 ps of setup at the final stage; it replaced the 2 um strip
for one run after release-3 (section 5).

* ``flow/top/route_capacity.tcl`` sets the layer shares only.
* ``flow/top/floorplan.tcl`` cuts the rows on the pin side of each kernel
  macro from the halo out to 2 um beyond it (``kernel_pin_strip``).
* ``flow/top/pdn.tcl`` holds the core's M7 straps off the channel over the
  macro rows by an obstruction that is removed once the grid is built. The
  channel's cells take their supply through the M6 straps, which reach the
  M7 straps over the macros within 10 um.
* ``flow/top/settings.tcl`` derates M6 and M7 by 0.10: over the kernel
  macros M6 is the only free horizontal layer, and the wires that leave the
  channel to run over the macros cross the macro edges on it.
* ``flow/top/route.tcl`` removes the earlier markers and report, and stops
  the stage when any gcell edge is over its derated capacity after the first
  global route. With the strip and the derating left out, the stage stopped:

.. code-block:: text

   Error: route.tcl, 43 global route: 21 gcell edges over derated capacity ahead of detailed routing

The committed flow gave the same final DEF as the experiment, and its route
stage wrote ``0 gcell edges over derated capacity``. The grt stage's first
global route, ahead of timing repair, still ends with 2 tracks over; its
guides are not used for routing.

5 After release-3
=================

Run release-3 built commit d34f9df and missed the skew over both levels by
2.6 ps: with the 2 um strips most of the output CORDIC went below the kernel
macros while some of its registers stayed in the channel, and its one gated
tree came in late. Commit cfed2d6 hangs such a gate on the H-tree bar one
level up (run record release-3). That change moved the cells around the
channel again, and the route stage's first global route gave the
following, with the channel's M7 straps off and the upper layers at 0.10.

=====================  ====  =====  ==============  ================
Pin strip              grt   route  Final (ps)      Taps spread (ps)
=====================  ====  =====  ==============  ================
1.5 um                 1     3      +15.3 / +9.5    2.9
2 um                   1     2      n/a             n/a
2.5 um                 1     4      +13.9 / +9.0    3.0
3 um (adopted)         0     0      +16.1 / +8.5    11.7
=====================  ====  =====  ==============  ================

The 3 um strip was taken with that change (commit cfed2d6). It also gave
none with the earlier tree (section 3), and it is the only setting of these
with no overflow at either global route. The partition taps spread by
11.7 ps there, against a limit of 15 ps, because the CORDIC's gate and the
kernel row register's gate then load the lower bar. Run release-4 built it,
and the flat timing failed on the phase stream's outputs as a result of
that spread, so the change and the 3 um strip were reverted (commit
4407e2c): the landed flow is that of release-3, with the 2 um strip.

6 Not checked here
==================

The IR drop with the channel's M7 straps gone, the DRC of the cut straps'
ends and every sign-off figure come from run release-3. The study ran on
one placement seed. Section 5 shows that a change elsewhere in the spine
can bring back one to four edges: the channel's tightest row has a margin
of a track or two, not more, and the route stage stops when it is spent.
