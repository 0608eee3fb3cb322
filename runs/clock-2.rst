=====================================================================
clock-2: copies of the kernel row gates and the H bar's upper half
=====================================================================

Run release-6 missed the skew over both levels by 6.4 ps (126.4 ps against
120 at SS), from the partition's transfer-table SRAM clock (424.6 ps) to the
upper kernel row register ``g_row[1].data[32]`` (551.0 ps). This record
gives the cause, the three changes of commits ba9065b, b463236 and 4760fc7,
and the runs that decided them. Every run started from release-6's netlists and
partition views and ran the top at four threads. Sign-off figures come from
``signoff run --only`` on the run's final DEF, the own clock targets and
flat timing from ``make clock-targets flat-timing`` on those parasitics.

1 Cause
=======

The two row registers of the kernel server (256 flops each) stand on one
clock gate each. Their placement, read from release-6's placed database,
spread both over the spine's height:

.. code-block:: text

   u_kernel.g_row[0].data   x 151.1 to 239.4 um   y 64.9 to 251.8 um
   u_kernel.g_row[1].data   x 150.2 to 239.1 um   y 67.6 to 261.8 um
   (port registers of each partition: within 70 x 45 um beside its pins)

A row register takes either its own macro row's column or the other row's
column, and drives the port registers of its row and its macros' write
data. Its flop can therefore stand at either end of the crossing at the
same wire length, and the placer put a sixth of the upper row's flops below
the lower macros. The tree behind the one gate had to span 195 um, and its
mean arrival was 519.2 ps at the clock tree stage against a target of
455.4 ps, with no delay stage to take out.

2 Changes
=========

The clock tree stage now cuts a gate's registers into groups no wider than
100 um on either axis, at the widest gap between neighbouring registers,
and gives each further group a copy of the gate at its centre, with the
gate's enable and test enable. No other gate of the top has registers
wider than 77 um, so only the two row gates are copied (three and two
groups on release-6's placement).

That change alone met the skew in the flow, but sign-off then failed setup
by 15.9 ps, from ``u_rst.clk_core_stage_rst_n[5]`` to
``u_kernel.g_port[1].port_row[158]``, a path that the flow read at +16.2 ps.
The difference was the launch clock: from the H-tree's centre buffer to
its upper bar buffer sign-off read 96.9 ps, the flow 77.2 ps. The
vertical bar (``htree_bar``) ran on M5 in the kernel channel for 170 um, among
the channel's signals, because the channel's track reserve blocks every
fifth M7 track and the bar's wide rule needs about five free ones. The two
extractions load that wire differently. Its Elmore delay from the centre
buffer to each end, from each SPEF:

====================================  ==============  ==============
SPEF                                  To htree_lower  To htree_upper
====================================  ==============  ==============
Release-6, sign-off                   20.4 ps         18.3 ps
Gate copies alone, flow's extraction  16.4 ps         16.6 ps
Gate copies alone, sign-off           17.8 ps         35.8 ps
Final change, flow's extraction       14.8 ps         12.4 ps
====================================  ==============  ==============

The second change keeps the reserve off M7 within 1 um of the bar's x,
gives the tree's own nets their layers (M6 and M7) by name, and feeds every
clock gate from its nearest tap at the clock tree stage. The last part is
the case of run record clock-1 (the output CORDIC's gate moved at the
clock tree stage), which is now the flow itself. The router still left the
bar 100.7 um on M5, because the channel's signals took the corridor's M7
tracks first. The third change routes the tree's four nets at the H-tree
stage by themselves, with every other net held as special, and the later
routers keep those wires: the trunk then runs 164.7 um of 165 um and the
bar 169.7 um of 170 um on M7.

3 Runs
======

The following table gives each run's change, the busiest row of the kernel
channel in each global route (grt, route, then each ECO route), the flow's
final setup and hold and its skew over both levels at SS, and sign-off's
figures where they were taken. No global route of a finished run had a
gcell edge over its derated capacity.

=================================================  =======================  =============  ===========  ========================
Change                                             Channel's busiest row    Flow setup /   Flow skew    Sign-off setup / hold,
                                                   (%)                      hold (ps)      (ps, SS)     own skew (ps)
=================================================  =======================  =============  ===========  ========================
None (release-6)                                   79.4 79.2 79.4 79.2      +14.6 / +8.3   124.0        +14.9 / +8.2, 126.4
Gate copies                                        80.1 80.3 80.0 79.8      +16.2 / +7.8   89.1         -15.9 / +7.7, not run
Gate copies, nearest tap                           79.7 79.8 80.1           +20.0 / +9.0   84.8         not run
Gate copies, tree nets' layers                     80.1 80.3 80.1 80.4      +17.5 / +7.8   75.9         not run
Gate copies, tree nets' layers, nearest tap        79.7 79.8 79.8           +15.5 / +8.9   83.1         not run
Gate copies, layers, bar corridor                  80.0 79.4, ECO stopped   n/a            n/a          n/a
Gate copies, layers, bar corridor, nearest tap     80.0 80.6 80.9           +16.2 / +7.7   69.7         +6.5 / +7.5, 88.2
Same, tree's nets routed first                     80.1 78.9 78.9           +21.4 / +8.2   82.3         +25.9 / +8.0, 83.6
=================================================  =======================  =============  ===========  ========================

The run without the nearest tap stopped in the ECO stage, where moving the
lower partitions' port gates onto their row's taps left one gcell edge a
track over capacity. A length limit on the tree's nets, set at every
routing stage, changed nothing in the sixth row's result (same DEF
checksum), so it was left out.

The sixth row is commit b463236. Sign-off read its partition taps 11.1 ps
apart at SS (u_part2 and u_part3 after the lower pair), and flat timing
across both levels gave +1.4 ps setup at SS, on the phase output
``m_axis_tdata[4]`` from ``u_out``, which is clocked from the upper row's
tap.

The last row is commit 4760fc7, whose final DEF the make signoff run of
release-7 reproduced. Its other figures: partition taps within 2.4 ps at SS,
insertion 486.2 ps at most, flat timing across both levels +19.6 ps setup at
SS and +10.2 ps hold at FF, SLVT 11.9% of the top's cells and hold buffers
1.6% of its cell area. The route stage's detailed route ends with no
violation; the H-tree stage's own route of the four nets leaves 92 on M1,
at pins of the held nets, which the route stage mends.

4 Not checked
=============

Only the last two rows were timed by sign-off, and only its parasitics,
slack, clocks, electrical and routing checks (the sixth row without
routing). The equivalence, structure, crossings and RTL checks were run on
the second row, whose gate copies are those of the others.
