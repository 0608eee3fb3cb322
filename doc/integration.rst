==============================
Chachalaca-HGE integration
==============================

1 Design
========

Chachalaca-HGE is delivered as one hard block, ``hge_top``, in ASAP7 at
1.4 GHz. The chip carries two instances of it, one for each eye. Each instance
contains four copies of the hardened partition ``hge_part`` around a spine
that holds the top level's logic and its 8 SRAM macros, 88 macros in all. The
block takes point records from the depth front end, returns phases to the
display pipeline and is configured over APB. Its ports and registers are
given in the Chachalaca-HGE interface, and its structure in the
Chachalaca-HGE specification.

Both levels give SIGNOFF PASS in run release-9 (commit deb3636), with
every own step of ``make signoff`` passing, on the RTL of commit a801cd2.
Release 1.3 (run release-7, commit 4760fc7) stays the last declared
release. The items still open are listed in section 13. The figures
measured on the last sign-off run of each level stand in section 12, which
is generated from that run's reports.

2 Outline and placement
=======================

The outlines are fixed since RTL freeze and are given in the following table.

============  ===========  ===========  ==========================================
Level         Width (um)   Height (um)  Placement
============  ===========  ===========  ==========================================
``hge_top``   389.394      329.670      Placed by the chip, R0 only
``hge_part``  149.688      159.840      Inside ``hge_top``, as the table below
============  ===========  ===========  ==========================================

The abstract of ``hge_top`` blocks every layer from M1 to M9 over the whole
outline. No chip wire may cross the block. The signal pins are reached at
the block's edge and the supply from above the M9 straps. The block routes its
signals on M1 to M7 and its power grid on M8 and M9.

``hge_top`` must be placed in R0 (N). Its LEF declares no symmetry, and the
bump plan of section 8, the IR analysis and the pin edges have been checked in
R0 only. The second instance is therefore not mirrored. Each instance must be
placed with its origin on the chip's 40 um bump grid, so that the bumps land
on the M9 straps as planned.

The partitions are placed inside ``hge_top`` as given in the following table
(lower left corner, um). The left pair is mirrored, so that every partition
has its pins on its spine edge.

===========  ====================  ===========
Instance     Origin (um)           Orientation
===========  ====================  ===========
``u_part0``  (0, 0)                MY (FN)
``u_part1``  (239.706, 0)          R0 (N)
``u_part2``  (0, 169.824)          MY (FN)
``u_part3``  (239.706, 169.824)    R0 (N)
===========  ====================  ===========

The spine between the partitions is 90.018 um wide and the channel between
the lower and upper pair 9.984 um high.

3 Pins
======

Every signal pin of ``hge_top`` is a 0.024 x 0.084 um shape on M5 at the die
edge, at a pitch of 0.192 um. The source, APB, clock, reset and test pins
(229) are on the south edge within the spine, and the phase output (35 pins)
on the north edge. The pin groups are given in the following table, with the
centre of the first and last pin measured from the block's origin.

======================  ===  =====  =====  =====================  ============
Pins                    Dir  Count  Edge   x, first to last (um)  Clock
======================  ===  =====  =====  =====================  ============
``apb_paddr[15:0]``     in   16     south  163.788 to 166.668     ``pclk``
``apb_penable``         in   1      south  166.860                ``pclk``
``apb_prdata[31:0]``    out  32     south  167.052 to 173.004     ``pclk``
``apb_pready``          out  1      south  173.196                ``pclk``
``apb_psel``            in   1      south  173.388                ``pclk``
``apb_pslverr``         out  1      south  173.580                ``pclk``
``apb_pwdata[31:0]``    in   32     south  173.772 to 179.724     ``pclk``
``apb_pwrite``          in   1      south  179.916                ``pclk``
``pclk``                in   1      south  180.108
``presetn``             in   1      south  180.300                asynchronous
``test_mode``           in   1      south  180.492
``scan_en``             in   1      south  180.684
``scan_in[35:0]``       in   36     south  180.876 to 187.596     section 7
``scan_out[35:0]``      out  36     south  187.788 to 194.508     section 7
``clk``                 in   1      south  194.700
``rst_n``               in   1      south  194.892                asynchronous
``s_axis_tdata[63:0]``  in   64     south  195.084 to 207.180     ``clk``
``s_axis_tready``       out  1      south  207.372                ``clk``
``s_axis_tvalid``       in   1      south  207.564                ``clk``
``m_axis_tdata[31:0]``  out  32     north  191.436 to 197.388     ``clk``
``m_axis_tlast``        out  1      north  197.580                ``clk``
``m_axis_tready``       in   1      north  197.772                ``clk``
``m_axis_tvalid``       out  1      north  197.964                ``clk``
======================  ===  =====  =====  =====================  ============

Every output is driven by a register. The constraints give every input a
``BUFx4_ASAP7_75t_R`` driver and every output a 5 fF load.

4 Clocks
========

4.1 Clock pins
--------------

The block has two clocks, which are unrelated, as given in the following
table.

=========  ===========  ===============  ================  ===============================
Clock      Pin x (um)   Period, func     Period, shift     Tree
=========  ===========  ===============  ================  ===============================
``clk``    194.700      714 ps           5,000 ps          H-tree to the four partitions,
                                                           local trees in the spine
``pclk``   180.108      10,000 ps        5,000 ps          Local tree of the APB port
=========  ===========  ===============  ================  ===============================

The constraints use a setup uncertainty of 20 ps and a hold uncertainty of
8 ps on both clocks, with 5% derate on cells and wires and 10% on the SRAMs,
which have a typical view only.

4.2 Insertion delay
-------------------

The front end and the display pipeline are balanced to an insertion delay of
640 ps, so the insertion delay of ``clk`` from the pin to every flop and SRAM
clock pin of the block is at most 640 ps at SS. The skew over both levels is
at most 120 ps, and the four partition taps of the H-tree arrive within 15 ps
of each other. The measured insertion delay, skew and tap arrivals are given
in section 12.

The H-tree runs from the ``clk`` pin up the spine on M7 to the H centre at
(194.7, 164.8) um. Its M7 bar runs at x = 194.7 um from y = 80 to 250 um, and two M6
bars at y = 80 and 250 um end at the partitions' clock pins (y = 79.932 um in
each partition). The top's own flops and SRAMs hang on local trees below taps
on these bars.

The budgets of the block's ports (section 6.2) count from the mean clock
arrival of the block's own registers at each corner, not from the pin. That
mean is given for each level in section 12.

5 Resets
========

Both resets are asynchronous at the pins. Each is synchronized into its own
domain by two flops, for assertion as well as release, and drives a reset
pipeline from there. The resets are given in the following table.

===========  ===========  =============================  ===========================
Reset        Domain       Minimum length (low)           In ``test_mode``
===========  ===========  =============================  ===========================
``rst_n``    ``clk``      4 ``pclk`` periods (40 ns)     Drives the reset directly
``presetn``  ``pclk``     4 ``pclk`` periods (40 ns)     Drives the reset directly
===========  ===========  =============================  ===========================

The minimum length of ``rst_n`` is set by ``pclk``, because the APB side must
see the ``clk`` side in reset. The Chachalaca-HGE specification, section 6.2,
derives both lengths. The resets may be asserted and released in any order.
In functional mode the path from each reset pin to its synchronizer is
bounded to 714 ps and has no hold check.

After ``rst_n`` rises, each partition clears its tile buffer in 128 ``clk``
cycles before it shows ready. ``s_axis_tready`` stays low until every
partition is ready and ``CTRL.RUN`` has been set, and the APB side sees the
end of the reset within 5 ``pclk`` cycles. Neither reset clears the kernel
store or the transfer tables, so they must be loaded after power-up and keep
their contents through a reset. The outcome of a reset in each cycle of a
transfer is given in the Chachalaca-HGE interface, section 8.

6 Modes
=======

6.1 Functional and scan shift mode
----------------------------------

The block has two modes, as given in the following table.

==========  ==========  ===========  ==============  ================
Mode        ``clk``     ``pclk``     ``scan_en``     ``test_mode``
==========  ==========  ===========  ==============  ================
``func``    1.4 GHz     100 MHz      0               0
``shift``   200 MHz     200 MHz      1               1
==========  ==========  ===========  ==============  ================

``scan_en`` drives the test enable of every clock gate, and ``test_mode``
bypasses the reset synchronizers. Both must be held at 0 in functional mode.
The timing views and the hand-off Liberty files are those of the functional
mode.

6.2 Port budgets of the block
-----------------------------

The constraints of ``hge_top`` give its ports the input and output delays
outside the block in the following table (ps), counted from the mean clock
arrival of the block's registers at each corner. The late delay is the
largest at SS in functional mode, and the shift column the largest in scan
shift mode. The early delay is the smallest at FF, so the chip must not change
an input earlier than the block's mean clock arrival, and the block holds
every output until then.

.. port budget table of hge_top, checked against the constraints by make check-port-budgets

=============  =====================================  ====  ========  =======  ========  ==========
Group          Ports                                  Dir   Clock     Late SS  Early FF  Late shift
=============  =====================================  ====  ========  =======  ========  ==========
``clocks``     ``clk``, ``pclk``                      in    \-        \-       \-        \-
``source``     ``s_axis_*``                           both  ``clk``   270      0         1000
``phase``      ``m_axis_*``                           both  ``clk``   360      0         1000
``apb``        ``apb_*``                              both  ``pclk``  4000     0         1000
``test``       ``scan_en``, ``test_mode``,            both  ``clk``   143      0         1000
               ``scan_in[34:0]``, ``scan_out[34:0]``
``test_apb``   ``scan_in[35]``, ``scan_out[35]``      both  ``pclk``  2000     0         1000
``reset``      ``rst_n``                              in    ``clk``   \-       \-        1000
``apb_reset``  ``presetn``                            in    ``pclk``  \-       \-        1000
=============  =====================================  ====  ========  =======  ========  ==========

In functional mode the reset pins have no input delay. Each has a maximum
delay of 714 ps to its synchronizer and no hold check. The front end abuts
the block, so the source stream keeps 270 ps. The display pipeline sits
across the die, so the phase stream has 360 ps. In shift mode the tester
drives and strobes every port at 20% of the shift period.

7 Scan chains
=============

The block has 36 scan chains. Each partition's 8 chains are brought straight
out to top ports, with no flop and no inversion between the ports and the
partition, and the top level has 4 chains of its own. The chains are stitched
after placement and are given in the following table, as traced from the
routed netlists by ``scripts/scan_chains.py``.

=================  ============================  ========  ========  ===========
Chains             Ports                         Clock     Flops     Inverting
=================  ============================  ========  ========  ===========
0 to 7             ``scan_in[7:0]``,             ``clk``   1,264 to  no
                   ``scan_out[7:0]``                       1,265
8 to 15            ``scan_in[15:8]``,            ``clk``   1,264 to  no
                   ``scan_out[15:8]``                      1,265
16 to 23           ``scan_in[23:16]``,           ``clk``   1,264 to  no
                   ``scan_out[23:16]``                     1,265
24 to 31           ``scan_in[31:24]``,           ``clk``   1,264 to  no
                   ``scan_out[31:24]``                     1,265
32                 ``scan_in[32]``,              ``clk``   2,147     yes
                   ``scan_out[32]``
33                 ``scan_in[33]``,              ``clk``   2,147     yes
                   ``scan_out[33]``
34                 ``scan_in[34]``,              ``clk``   2,147     yes
                   ``scan_out[34]``
35                 ``scan_in[35]``,              ``pclk``  129       yes
                   ``scan_out[35]``
=================  ============================  ========  ========  ===========

Chains 8p to 8p + 7 run through partition p. The block holds
47,022 scan flops (4 x 10,113 in the partitions and 6,570 at the top), every
functional flop included, and no chain mixes clock domains. A shift takes
2,147 cycles, set by chains 32 to 34. An inverting chain gives at
``scan_out`` the complement of the bit shifted in at ``scan_in``. The spare
flip-flops (80 in each partition and 72 at the top) are on no chain, with
their scan pins tied low (Chachalaca-HGE specification, section 12).

8 Power
=======

8.1 Power pins
--------------

The supply nets are ``VDD`` and ``VSS``. Their pins are the M9 straps, which
run over the whole height of the block, 1.6 um wide at a pitch of 6.4 um
for each net (61 ``VDD`` straps from x = 5.2 um and 62 ``VSS`` straps from
x = 2.0 um, centres). The M8 straps below them run across the block at the
same width and pitch. The block has no other supply pins.

8.2 Bump plan
-------------

The block is fed by a flip-chip bump array, and its IR analysis is fed at the
bump footprints only. The plan is given in the following table.

=====================  ================================================
Item                   Value
=====================  ================================================
Bump cell              40 x 40 um, from the block's origin
Pad                    16 x 16 um, one ``VDD`` and one ``VSS`` in every cell
``VDD`` bump centre    (10, 10) um from the cell's lower left corner
``VSS`` bump centre    (30, 30) um from the cell's lower left corner
Bumps                  80 ``VDD`` (10 x 8), 72 ``VSS`` (9 x 8)
Connection             Every M9 strap of the bump's net under its pad
=====================  ================================================

A bump is placed only where its whole pad lies inside the outline. The feed
points on the M9 straps under each pad are generated from the routed DEF by
``scripts/bump_sources.py`` into ``signoff/hge_top_bumps.toml`` (2,016
``VDD`` and 1,584 ``VSS`` points), which the top level's sign-off
configuration reads. The chip's bumps over each instance must follow this
plan.

8.3 IR drop share
-----------------

The static drop from the bumps to any cell must stay within 2.5% of the
supply on each rail. The two levels' drops add, so the limit is shared out as 1.0%
inside a partition and 1.5% in the top level's grid. The analysis holds the
bumps at the ideal supply, so the whole 2.5% is spent inside the block, and
the drop in the bumps, the package and the chip's supply network is the
chip's and comes on top of it. The measured drops are given in section 12.

At the top, each partition loads its supply pins with its sign-off cell
power plus its SRAMs at the specification's IR figures (61.0 mW a
partition), as the specification's power section gives. The top level's
sign-off analysis joins that load to the middle of each of the partition's
M6 straps. The top's M7 straps stand every 5.4 um over the partitions, with
a VDD and a VSS strap beside each partition's centre line, so that the
partition's M6 pins carry their current at most 2.7 um to a via. The
project's own model of the top grid (``make partition-ir``) spreads the load
over all the partition's supply vias and is checked against the sign-off
analysis at the top's own cells; it must read within the same share.

9 Display sink rate
===================

The display pipeline must accept beats on ``m_axis`` as the Chachalaca-HGE
interface, section 4.4, requires. With such a sink the block keeps its tile
interval of at most 8,454 cycles at 270 points a tile, which 1080p at
180 fields a second needs. A slower sink throttles the partitions' final
passes through the output credits and loses no beat. At the modulator's own
pace of one beat in 14 cycles the block gives at most about 162 fields a
second (Chachalaca-HGE specification, section 11). The measured tile
intervals are given in section 12.

10 Partition port budgets
=========================

Every signal between ``hge_top`` and a partition is registered on both sides,
and every partition pin is on its west edge in R0 on M4, which faces the spine
in both orientations. The partition's constraints give its ports the delays
outside the partition in the following table, counted from the mean clock
arrival of the partition's registers at each corner. The late delay is the
largest delay at SS in functional mode, and the shift column the largest in
scan shift mode. The early delay is the hold requirement at FF: the top must
not change an input earlier than 30 ps before the partition's mean clock
arrival, and the partition holds every output until its mean clock arrival.
Pin positions are measured from the partition's lower edge.

.. port budget table of hge_part, checked against the constraints by make check-port-budgets

==================  ==================================  ===  =======  =======  ========  ==========  ==================
Group               Ports                               Dir  Clock    Late SS  Early FF  Late shift  Pins, y (um)
==================  ==================================  ===  =======  =======  ========  ==========  ==================
``clock``           ``clk``                             in   \-       \-       \-        \-          79.932
``reset``           ``rst_n``                           in   ``clk``  250      -30       1750        38.652
``point_request``   ``pt_req``                          out  ``clk``  250      0         1750        52.668
``point_record``    ``pt_valid``, ``pt_data[28:0]``     in   ``clk``  250      -30       1750        47.100 to 52.860
``kernel_request``  ``kr_req``, ``kr_bin[5:0]``,        out  ``clk``  250      0         1750        53.052 to 54.972
                    ``kr_row[3:0]``
``kernel_row``      ``kr_valid``, ``kr_data[255:0]``    in   ``clk``  250      -30       1750        55.164 to 104.508
``configuration``   ``cfg_valid``, ``cfg_addr[9:0]``,   in   ``clk``  250      -30       1750        38.844 to 46.908
                    ``cfg_data[31:0]``
``sample_credit``   ``smp_credit``                      in   ``clk``  250      -30       1750        104.700
``samples``         ``smp_valid``, ``smp_data[31:0]``,  out  ``clk``  250      0         1750        104.892 to 111.228
                    ``smp_last``
``status``          ``st_ready``, ``st_busy``,          out  ``clk``  250      0         1750        111.420 to 111.804
                    ``st_done``
``scan_in``         ``scan_en``, ``test_mode``,         in   ``clk``  250      -30       1750        36.732 to 38.460
                    ``scan_in[7:0]``
``scan_out``        ``scan_out[7:0]``                   out  ``clk``  250      0         1750        111.996 to 113.340
==================  ==================================  ===  =======  =======  ========  ==========  ==================

``make check-port-budgets`` (``scripts/port_budgets.py``) reads the
constraints of each level and mode in the timer, with the sign-off command's
SDC helpers, and fails if any port's delay or clock differs from this table
or the one of section 6.2, or if a port is missing from them.

The budgets follow from the period. Of the 694 ps that the setup uncertainty
leaves of 714 ps, 35% (250 ps) belongs to the top level: the clock-to-output
of its register (about 95 ps for an RVT flop at SS), its wire to the pin and
the derated difference between two H-tree branches. The remaining 444 ps
cover the partition's input buffers, its hold buffers and the wire to its port
register. Below the H-tree bar ends each level has about 300 ps of its own
tree, so with 5% derate the top's register can launch 15 ps early against the
partition's mean arrival while the partition's register captures 15 ps late,
which is the early input budget of -30 ps. With the 8 ps hold uncertainty this
gives the planned hold margin of about 40 ps on every port path, which hold
buffers at the partition's input registers provide. The outputs keep an
early budget of 0, and the top level repairs hold on its side of them.

Each group's budget is derived in the following list from where the top's
register stands and the branch difference.

* ``reset``: the top's reset pipeline register in the spine reaches the pin
  across the spine, so 250 ps holds its clock-to-output, the wire and the
  derated difference of the two branches below the bar ends, which also sets
  -30 ps.
* ``point_request``: the request is captured by the source FIFO's register
  beside the partition's spine edge, so the partition's output register has
  the 444 ps inside and the top the 250 ps for a short wire and the branch
  difference.
* ``point_record``: the source FIFO's output register stands beside the
  pins, so its clock-to-output and short wire fit in 250 ps, and -30 ps is the
  derated branch difference that the partition's hold buffers absorb.
* ``kernel_request``: the kernel store's request registers are in the
  spine, so 250 ps holds the wire across the spine and the branch
  difference.
* ``kernel_row``: the kernel store's port register of the slot's partition
  stands in the spine beside the pins, so 250 ps holds its clock-to-output,
  a buffered wire of up to 60 um and the branch difference, and -30 ps is the
  branch difference.
* ``configuration``: the table broadcast registers are in the spine and the
  wire crosses it, so 250 ps holds their clock-to-output, the wire and the
  branch difference, and -30 ps is the branch difference.
* ``sample_credit``: the credit register of the output path is in the spine,
  so 250 ps holds its clock-to-output, the wire across the spine and the
  branch difference, and -30 ps is the branch difference.
* ``samples``: the output path's input registers are in the spine, so the
  top's 250 ps holds the wire across the spine and the branch difference.
* ``status``: the frame registers that take the status bits are in the spine,
  so the top's 250 ps holds the wire across the spine and the branch
  difference.
* ``scan_in`` and ``scan_out``: the partition's chains run straight to the
  block's ports with no register at the top level, so the 250 ps hold the
  block's own port budget of 143 ps (section 6.2) and the wire across the
  spine, and in shift mode 35% of 5,000 ps (1,750 ps) holds the tester's
  1,000 ps and the same wire.

The measured distance from each group's top register to the pin and the
measured slack of the paths through each group are given in section 12.

11 Hand-off views
=================

``make handoff`` writes the views in the following table into
``build/handoff``, with a manifest (``MANIFEST.tsv``: size, SHA-256, content,
source file and the commit that built it) and a checksum list
(``SHA256SUMS``).

==============================================  ==========================================================
File                                            Content
==============================================  ==========================================================
``gds/hge_top.gds``                             The block's layout with the partition's layout merged in.
                                                The SRAMs have no layout in the kit and stay empty cells
``gds/hge_part.gds``                            The partition's layout
``lef/hge_top.lef``, ``lef/hge_part.lef``       Abstracts: outline, pins, blocked layers
``lib/hge_top_{slow,typical,fast}.lib``         Timing views of the block at SS, TT and FF, functional
                                                mode, each corner written in a session of its own from
                                                the extracted parasitics, with no driving cell on the
                                                clock port
``lib/hge_part_{slow,typical,fast}.lib``        Timing views of the partition, written the same way
``netlist/hge_top.v``, ``netlist/hge_part.v``   Routed netlists for timing, without fill, decap and tap
                                                cells
``netlist/*_physical.v``                        Routed netlists with every cell and the supply pins
``spef/hge_top_{slow,typical,fast}.spef``       Extracted parasitics of each corner
``spef/hge_part_{slow,typical,fast}.spef``      Extracted parasitics of the partition at each corner
``sdc/hge_top_{func,shift}.sdc``,               Constraints of each mode, written out by the timer with
``sdc/hge_part_{func,shift}.sdc``               every value expanded. They source no other file
==============================================  ==========================================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
differ only in their date line. Times in the constraints are in ps and
capacitances in fF, the units of the ASAP7 Liberty files, and each file
states them in its first command (``set_units -time ps -capacitance fF``). ``make
views-timing`` loads the top's views in a fresh timer session at each corner
and compares its worst setup and hold slack with the final sign-off run's,
within 5 ps.

12 Measured figures
===================

.. include:: integration_figures.rst

13 Open items
=============

The items in the following table are open. None is a target of the
block's sign-off.

+--------------------------------+--------------------------------------------------------------+
| Item                           | State                                                        |
+================================+==============================================================+
| Kernel channel routing margin  | The kernel channel's busiest row uses about 75% of its       |
|                                | derated tracks, with a fifth of its M5 and M7 tracks held    |
|                                | free. The margin is an average over a row: some changes of   |
|                                | the spine's cells ahead of the route stages left one gcell   |
|                                | edge a track over, and the stage then stops. The grt stage's |
|                                | route after repair is therefore not timing-driven (run       |
|                                | record fixes-1)                                              |
+--------------------------------+--------------------------------------------------------------+
| Mirrored placement             | Only R0 has been checked. A mirrored second instance needs   |
|                                | its own bump plan and IR run                                 |
+--------------------------------+--------------------------------------------------------------+
