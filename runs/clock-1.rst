=========================================================
clock-1: the output CORDIC's clock gate fed from its row
=========================================================

Run release-3 missed the skew over both levels by 2.6 ps (122.6 ps against
120 at SS), from the partition's transfer-table SRAM clock (425.8 ps) to the
output CORDIC's register ``zero[9]`` (548.4 ps). This record finds the cause,
shows why the fix is made by the ECO stage and not at the clock tree, and
gives the change of commit 13c5f78. Every run below started from release-3's
netlists and partition views and ran the top at four threads; the base row
gives release-3's final DEF by checksum.

1 Cause
=======

The clock tree stage moves each clock gate to the centre of its registers,
and then feeds it from the local tap of the net that the placer left it on.
The CORDIC's gate (``u_out.u_cordic.u_gate.u_icg``) moved to (198, 69) um,
below the kernel macros where most of its datapath stands, but stayed on the
upper west tap, whose driver is at (195, 250) um. The gate's clock therefore
ran 180 um down the kernel channel. Timed on release-3's final database
with its extracted parasitics, that branch gave the following arrivals.

.. code-block:: text

   tap driver htree_local_upper_west   258.8 ps
   gate CLK                            302.1 ps   (43 ps of wire)
   gate GCLK                           361.0 ps
   CORDIC registers                    514.7 to 545.3 ps, 785 registers

The tree builder could not make up the wire: the gated tree's mean arrival
at the clock tree stage was 471.5 ps against a target of 456.4 ps with no
delay stage behind the gate, and all later stages added about the same to
every branch.

2 Experiments
=============

The following table gives each change, the route stage's first global
route (gcell edges over derated capacity), the CORDIC's latest arrival and
the flow's final setup and hold slack. The arrivals are the flow's own, on
its extraction; sign-off's are about 3 ps later.

=====================================================  ==========  ============  ===============  ===========
Change                                                 Route GR    CORDIC last   Setup / hold     Taps spread
                                                       edges       (ps, SS)      (ps)             (ps)
=====================================================  ==========  ============  ===============  ===========
None (release-3)                                       0           545.3         +15.1 / +9.6     2.1
Gate fed from the nearest tap at the clock tree stage  1           516.7         +14.9 / +7.5     3.2
Same, kernel read data held to M5-M7                   0           552.8         -39.3 / +7.5     22.4
Kernel read data held to M5-M7 alone                   0           576.5         -21.1 / +7.0     11.1
Nearest tap (lower east) by the ECO stage              0, then 2   n/a           n/a              n/a
                                                       in the ECO
Tap of the gate's row, same side, by the ECO stage     0, then 0   515.9         +14.7 / +9.6     2.1
=====================================================  ==========  ============  ===============  ===========

The second row meets the skew, but the route stage stopped on one gcell
edge over capacity (M3 at (195, 152) um). Its figures come from a copy of
the flow that routed on regardless. Holding the kernel macros' read data to
M5-M7 cleared that edge, but pushed the phase stream's ready path, which
runs from the north edge down to the output stage's control in the channel
and back, onto M3, and setup failed there.

The ECO stage's incremental global route of the lower east tap, which also
feeds the four kernel macros' clock buffers along the whole channel, left
two edges over capacity at the east macros' edge (M6, capacity 2). The lower
west tap's net carries only its chain, one port gate and a FIFO's clock
buffer, and its reroute left none.

3 The kernel channel
====================

The second row shows that any change to the spine's cells at the clock
tree stage moves the channel's global route. To see how much margin the
channel has, the route stage's first global route was run on ten placed
and repaired databases of earlier experiments (the route-6 study and this
one), with the settings below and nothing else changed.

=======================================================  ===========================
Setting                                                  Databases with no edge over
=======================================================  ===========================
As built                                                 1 of 10
M5 derated by 0.10 (from 0.25)                           3 of 10
Kernel read data held to M5-M7                           7 of 10
Two of the four M5 strap pairs removed from the channel  2 of 10
Global route without timing weights                      2 of 10
Nets of each overfull edge moved to M5-M7, four rounds   4 of 10
=======================================================  ===========================

The route guides of the clock tree experiment at the tightest row
(y = 152.2 um) explain this. In nearly every one of the channel's 34 gcell
columns the guides fill M3 (12 tracks a column after derating), M5 (9) and M7 (8),
while over the macros, beyond 8 um from the channel, M5 and M7 carry 0 to
2 wires a column. 934 nets cross the row: 260 upper macros' read data, about
190 write data nets, about 250 buffered kernel segments and about 55 of the
output stage. The kernel server's data flow gives each of the 256 row bits
about four crossings wherever its register stands (two macros' read data
from the other row, the row to the other row's port registers and the write
data to the other row's macros), about 1,024 in all, against about 990
tracks of derated vertical capacity. The channel's global route is
therefore at its capacity by the design of the kernel server, and which
placement ends with no edge over is a matter of a track. A row select built
in each macro row, with one crossing for each row's pair of read data,
would halve the crossings; it is a change of the kernel server and was not
made.

4 Change
========

Commit 13c5f78 leaves the clock tree stage as it was and moves the gate by
the ECO stage, on the routed database.

* ``flow/top/eco.tcl`` feeds each clock gate that stands in the other row of
  the die from that row's tap on the same side (``row_tap``), then brings
  every tree on a changed tap (the tap's own registers and each gate's
  registers) back to the target arrival with delay buffers at the end of its
  chain (``chain_end``), as the clock tree stage does. The upper west tap
  lost the gate's wire and came in 23 ps early without them.
* Every incremental global route of the ECO stage starts without congestion
  markers, and the stage stops when one ends with an edge over capacity,
  as the route stage does. Fed from the nearest tap, the stage stopped:

.. code-block:: text

   Error: eco.tcl, 107 incremental global route: 2 gcell edges over derated capacity ahead of detailed routing

On release-3's routed database the ECO stage gave the following.

.. code-block:: text

   eco: gate u_out.u_cordic.u_gate.u_icg              fed from clock_local_lower_west
   eco: clock_local_lower_west                        686 registers, 0 delay stages added, mean arrival 458.2 ps
   eco: u_kernel_g_port_0__u_port_gate_u_icg          256 registers, 0 delay stages added, mean arrival 454.0 ps
   eco: u_out_u_cordic_u_gate_u_icg                   785 registers, 2 delay stages added, mean arrival 455.6 ps
   eco: clock_local_upper_west                       1553 registers, 1 delay stages added, mean arrival 456.6 ps
   eco: u_kernel_g_port_2__u_port_gate_u_icg          256 registers, 1 delay stages added, mean arrival 463.1 ps

The project's own measurements (``make flat-timing clock-targets`` with the
layout tool's extraction in place of sign-off's) gave the following on
release-3's final layout and on this one. On release-3's layout they give
the same figures as its sign-off run's parasitics.

=================================  ==================  ==================
Figure                             release-3           Commit 13c5f78
=================================  ==================  ==================
Skew over both levels, SS          122.6 ps            86.9 ps
Latest sink, SS                    548.4 ps            512.6 ps
Partition taps spread, SS          2.2 ps              2.2 ps
Flat setup, SS                     +19.6 ps            +16.2 ps
Flat hold, FF                      +9.6 ps             +8.0 ps
=================================  ==================  ==================

Flat setup loses 3.4 ps: its worst path now ends in the CORDIC
(``u_out.sample_data[2]`` to ``u_out.u_cordic.x[0][12]``), whose registers
are clocked 30 ps earlier. The whole ``make signoff`` on this commit is run
release-5.

5 Not checked here
==================

The ten-database study ran the route stage's global route only, on
databases made by earlier flows. No change of the kernel server was tried.
