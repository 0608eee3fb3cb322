=================================================================
route-4: top global route at the kernel channel, and the IR load
=================================================================

This record covers two changes to the top level on the signed partition
(route-2): the kernel store's channel and gap, which set the global route's
overflow, and the partition load of the top's IR analysis, with the
project's model of the top grid checked against the sign-off command.

1 Global route at the kernel channel
====================================

1.1 Where and why
-----------------

In the route-3 layout (commit 2a2fb6d) the global route ended with 105
gcell edges over their derated capacity. The congestion report put nearly
all of them in two places: vertical edges in one gcell row across the bottom
mouth of the kernel channel (x 190 to 205 um, at the macros' lower edge),
and horizontal edges in the 4 um gap between the two kernel rows, west of the
channel.

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:htree_bar net:htree_trunk net:net2211 ... net:u_kernel._2715_
       comment: capacity:9 usage:18 congestion:9
       bbox = (189.8100, 164.7300) - (190.3800, 165.3000)

The nets through the mouth were the shared row register's bits on their way
to the port registers below and above the kernel store, the write data to
all four macros and the select logic of the macros' read data. The channel
was 13.5 um wide and carried every one of them between macro pins, so its
mouths were the narrowest point of the kernel bus. The gap had been filled by
the placer with logic of the output CORDIC, whose local wires took the gap's
few horizontal tracks.

1.2 What was tried
------------------

Each change below was judged at global route on the same synthesis and
partition views. The first column is the first global route, the second the
route after the stage's timing repair, and the slack is the stage's own
estimate at SS.

====================================================  ============  ============  =========
Floorplan of the kernel store                         First route   After repair  Setup
====================================================  ============  ============  =========
route-3: channel 13.5 um, rows 4 um apart             105 (292)     82            -21.6 ps
Rows 10 um apart                                      122 (260)     121
Channel 15.5 um, rows 10 um apart                     83 (157)      71
Same, gap kept free of cells (soft blockage)          38 (63)       48            -11.6 ps
Same, cells in the mouths limited to 50%              74 (106)      79
Same, row register fenced at the channel's middle     212 (594)     173
Gap kept free, full-capacity region 2 um longer       50 (68)       46
Same, source FIFOs 10 um nearer the die edge          62 (103)
Channel 17.5 um, gap kept free                        15 (15)       38            -2.0 ps
Channel 19.5 um, gap kept free (adopted)              25 (35)       23            +7.0 ps
====================================================  ============  ============  =========

Edges are gcell edges over derated capacity, with the tracks in excess in
parentheses. Fencing the row register into the middle made things worse:
the read-data and row wires then crossed the gap in both directions. Lowering
the density in the mouths or lengthening the full-capacity region only moved
the overflow a few gcells. Only widening the channel removed the bottom
mouth's row of overflowed edges, which confirms that the mouths' capacity was
the cause. A channel of 19.5 um leaves 5 um between each macro column and the
partitions, which still carries the kernel pins' wires behind the macros.

1.3 The clock gate behind the gap
----------------------------------

The first whole check of the adopted floorplan (sign-off's timing and clock
checks, and the flat timing) found two misses that the global-route study
could not see:

.. code-block:: text

   FAIL  clocks  port_skew/func/SS/clk: 0.03765 ns (at most 0.0357),
                 u_out.u_cordic.y[12][19]$_DFF_P_/CLK at 0.4913, mean 0.4536
   FLAT TIMING FAIL corner slow: setup WNS -26.42 ps, hold WNS -3.27 ps

With the gap kept free, the placer had moved the output CORDIC's 785
registers to the lower spine (mean y = 94 um), while their clock gate stayed
by its enable logic at y = 208 um. The gated tree then arrived at 492 ps
against the target of 456 ps at SS, the skew over both levels rose to 123 ps,
and the port registers' clock spread moved the hold repair at the output
ports, whose extra buffers cost the flat setup at SS. The clock tree stage
now places every clock gate at the centre of its registers before its tree
is built. The CORDIC branch then arrives at 453 ps, and the skew over both
levels falls to 72 ps (flow estimate). The ECO stage had stopped at +0.6 ps,
the route stage's own result; its rounds now go on until 10 ps of setup are
in hand, which one round gives (+15.1 ps).

1.4 Result
----------

The adopted floorplan (channel 19.5 um, kernel rows 10 um apart, gap under a
soft placement blockage, gates at their registers' centres) routes clean in
detailed routing. The global route just before detailed routing still ends
with 29 gcell edges (36 tracks) over derated capacity, all with free tracks,
mostly in one row at the top mouth of the channel and scattered along the
macros' pin edges. That misses the aim of zero and stands in the pending
list (``top-global-route``).

The sign-off command's timing, clock, electrical, routing and power checks
(run ``--only``, commit dacb8e7) and the project's measurements on it gave
the following, beside the route-3 figures.

=============================================  ==============  ==============
Figure                                         route-3         route-4
=============================================  ==============  ==============
Global route, first pass                       105 edges       33 edges
Global route just before detailed route        68 edges        29 edges
Detailed route violations                      0               0
Sign-off setup, SS                             +24.1 ps        +18.6 ps
Sign-off hold, FF                              +8.7 ps         +7.8 ps
Flat setup, SS (both levels)                   +19.6 ps        +19.6 ps
Flat hold, FF (both levels)                    +8.7 ps         +7.8 ps
Skew over both levels, SS                      98 ps           88.5 ps
Insertion delay, SS                            525 ps          514 ps
Partition taps, SS                             4.3 ps          0.8 ps
Port skew, SS (limit 35.7 ps)                  pass            pass
Standard-cell area of the top                  4,563 um2       4,679 um2
=============================================  ==============  ==============

The flat setup is set inside the partition, which did not change. The flat
hold at FF lost 0.9 ps, within the 5 ps that a rebuild may lose, on a path
between two kernel access registers. The top's own setup at sign-off lost
5.5 ps against route-3, on the kernel write data to the upper macros, which
now cross the wider channel; these paths use the SRAMs' typical-only views,
so their slack is an estimate.

2 IR analysis of the top
========================

2.1 Partition load
------------------

The partition's sign-off power (190.7 mW) counts each SRAM at its model's
Liberty power plus the specified figure, and 157.9 mW of it is SRAM power.
The specification's power section now gives the rule for the top: a
partition's load is its cell power (``power_mw`` less ``macro_power_mw``,
32.8 mW) plus its 20 SRAMs at the specified figures (27.2 mW), 60.0 mW.
``scripts/partition_load.py`` writes it from the partition's report into
``signoff/hge_top_load.toml`` as ``power.macro_mw.hge_part``, and
``make signoff`` fails when that fragment no longer matches the partition's
report.

2.2 The sign-off command with the right load
--------------------------------------------

With that load, on the route-3 layout, the command's IR check read:

.. code-block:: text

   fail drop/VDD: 2.0113 % (at most 1.5), 14.1 mV at u_part3 (320.544, 250.101)
   fail drop/VSS: 1.982 % (at most 1.5), 13.9 mV at u_part1 (320.544, 79.893)

Its current file shows where each partition's current enters the grid. On
every one of the partition's 30 M6 supply straps the current enters at one
node at the strap's middle (x = 74.844 um in ``u_part0``) and flows to the
nearest M7 vias. The strap at y = 82.977 um of ``u_part0`` reads:

.. code-block:: text

   Node0 Layer,Node0 X,Node0 Y,Node1 Layer,Node1 X,Node1 Y,Current
   M6,56.0880,82.9770,M6,66.8880,82.9770,1.946e-04
   M6,66.8880,82.9770,M6,74.8440,82.9770,8.753e-04
   M6,74.8440,82.9770,M6,77.6880,82.9770,2.218e-03
   M6,77.6880,82.9770,M6,88.4880,82.9770,2.539e-04
   M6,88.4880,82.9770,M6,99.2880,82.9770,3.054e-06
   M6,56.0880,82.9770,M7,56.0880,82.7800,1.851e-04
   M6,66.8880,82.9770,M7,66.8880,82.7800,6.807e-04
   M6,77.6880,82.9770,M7,77.6880,82.7800,1.965e-03
   M6,88.4880,82.9770,M7,88.4880,82.7800,2.508e-04
   M6,99.2880,82.9770,M7,99.2880,82.7800,3.816e-06

Of the 420 M6-M7 vias over ``u_part0``, the median carries 8 uA, and the two
via columns beside the strap middles carry 77% of the partition's 85.7 mA.
The voltage file gives each partition one terminal at its centre:

.. code-block:: text

   u_part0,VDD,M1,74.8440,80.2770,0.687871
   u_part1,VDD,M1,320.5440,80.2770,0.686496
   u_part2,VDD,M1,74.8440,250.1010,0.687344
   u_part3,VDD,M1,320.5440,250.1010,0.685921

A partition's cells are spread over its whole area and reach the M6 straps
through their own grid, so its current enters the top over all its M6-M7
vias. The command's figure therefore stays a 'tool:' row in the pending
list, and the project's model stands in.

2.3 The project's model and its check against the command
---------------------------------------------------------

``make partition-ir`` solves the top grid from M6 to M9 with each
partition's load spread evenly over its M6-M7 vias, each of the top's own
instances at the spine via nearest to it (a macro over the vias under its
outline), and the bumps as sources. It compares itself with the command's
voltages at the top's own cells in the spine, at least 20 um from a
partition, where both models apply. The command also counts the spine's own
grid below M6, so the model must read lower there by 0 to 1.0 mV on average
(at most 0.5 mV higher), and lie within 1.0 mV of the command at 90% of the
cells. On the route-3 layout with the command's run of section 2.2:

.. code-block:: text

   loads: 60.0 mW a partition, 45.2 mW of the top's own instances
   PASS VDD  worst at partition pins 0.64 %, over the grid 0.64 % (limit 1.50 %)
   PASS VDD  model against the command at 65817 spine cells: mean -0.48 mV
             (-1.0 to +0.5), 90% within 0.91 mV (at most 1.0), worst 3.53 mV
   PASS VSS  worst at partition pins 0.73 %, over the grid 0.73 % (limit 1.50 %)
   PASS VSS  model against the command at 65817 spine cells: mean -0.50 mV
             (-1.0 to +0.5), 90% within 0.85 mV (at most 1.0), worst 3.53 mV
   PARTITION IR PASS

The first form of the comparison spread the top's 45.2 mW evenly over the
spine and missed (mean -0.55 mV, 90% within 1.0 mV but worst 3.7 mV, and a
single via with 9.8 mV once each instance drew at its nearest via, macros
included), so instances now draw where they stand and macros over their
outline. The worst single cells (3.5 mV) are beside the kernel macros, whose
drop below M6 the model leaves out.

``make partition-ir-bad-load`` runs the model with each partition at its
whole sign-off power (190.7 mW, the command's default). The model must fail
there, and does, on the route-4 layout:

.. code-block:: text

   loads: 190.7 mW a partition, 46.0 mW of the top's own instances
   FAIL VDD  worst at partition pins 2.03 %, over the grid 2.03 % (limit 1.50 %)
   FAIL VSS  worst at partition pins 2.32 %, over the grid 2.32 % (limit 1.50 %)
   PARTITION IR FAIL

On the route-4 layout with the right load, the model reads 0.64% VDD and
0.73% VSS at the partitions' pins and agrees with the command at 71,737
spine cells (mean -0.44 and -0.48 mV). The earlier model's miss against the
1.5% share came from the Liberty load and is closed; the pending row
``partition-ir`` is removed.

3 Not checked
=============

The global route table was not repeated with other placement seeds, so
differences of a few edges between rows are within the router's noise. The
comparison of the two IR models covers the spine only, and it hardly sees the
partitions' load: with the Liberty load in the model and the right load in
the command it still agreed on VSS. It checks the grid and the top's own
load, not the partition load. At the partitions' pins the two models differ
in how the load enters, which is the point of the 'tool:' row, and no third
analysis decides between them. DRC, LVS and the rest of sign-off were left to
the release run.
