=========================================================
release-9: make signoff of the two mends at both levels
=========================================================

Release-9 is ``make signoff SIGNOFF_FLAGS=--record THREADS=4
RUN_NAME=release-9`` on a fresh clone of commit deb3636 with ``build/`` a
link to an empty folder. It carries the mends of commit a801cd2 (a
partition table write next to a tile's first record, and the APB grace
wait), their tests, the layout report check that now reads router markers,
unrouted nets and hold, and the three layout changes of run record
fixes-1 (the partition's frozen outline, the grt stage's route after
repair, four spare groups each for the APB bridge and the frame registers).

1 Verdict
=========

The run took 2 h 20 min (8,415 s). A CI run went alongside for 36 minutes
and passed all 21 steps. A first start on commit 7d44da0 was stopped after
its layouts, when the CI run alongside it found the APB bridge's far
registers with 6 spare flip-flops within 40 um, against 8; commit a1dee4e
gave each of the two named blocks four groups. Every step passed:

.. code-block:: text

   signoff: PASS synth (36 s)
   signoff: PASS equiv (25 s)
   signoff: PASS layout (308 s)
   signoff: PASS handoff (607 s)
   signoff: PASS bumps (1 s)
   signoff: PASS checksums (0 s)
   signoff: PASS signoff-part (1584 s)
   signoff: PASS partition-load (0 s)
   signoff: PASS signoff-top (4569 s)
   signoff: PASS floorplan (22 s)
   signoff: PASS spares (31 s)
   signoff: PASS scan (10 s)
   signoff: PASS xcheck (1 s)
   signoff: PASS proofs-part (148 s)
   signoff: PASS proofs-top (301 s)
   signoff: PASS kernel-proofs (498 s)
   signoff: PASS kernel-proof-faults (23 s)
   signoff: PASS power-mutants (25 s)
   signoff: PASS flat-timing (32 s)
   signoff: PASS clock-targets (32 s)
   signoff: PASS htree (28 s)
   signoff: PASS partition-ir (6 s)
   signoff: PASS partition-ir-bad-load (6 s)
   signoff: PASS port-budgets (44 s)
   signoff: PASS views-timing (76 s)
   signoff: PASS figures (1 s)
   signoff: PASS layout-reports (1 s)
   signoff: PASS layout-reports-fault (0 s)
   signoff: SIGNED OFF, 28 passed

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS hge_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hge_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The layout report check, which now reads the router's markers, the route
summary and hold, gave:

.. code-block:: text

   PASS hge_part: setup slack 17.7 ps in 6_route_timing.rpt
   PASS hge_part: hold slack 16.2 ps in 6_route_timing_fast.rpt
   PASS hge_part: 0 router violations in 6_route_markers.rpt
   PASS hge_part: 0 unrouted nets in 6_route_drc.rpt
   PASS hge_top: setup slack 13.9 ps in 6_final_timing.rpt
   PASS hge_top: hold slack 7.8 ps in 6_final_timing.rpt
   PASS hge_top: 0 router violations in 6_route_markers.rpt
   PASS hge_top: 0 unrouted nets in 6_route_drc.rpt
   LAYOUT REPORTS PASS

2 Figures against release-8
===========================

The main figures of the two runs are given in the following table.

=====================================  ==================  ==================
Figure                                 release-8           release-9
=====================================  ==================  ==================
Partition setup, SS (ps)               +53.3               +23.0
Partition hold, FF (ps)                +15.8               +15.6
Top setup, SS (ps)                     +21.6               +18.4
Top hold, FF (ps)                      +7.8                +7.8
Flat setup, SS (ps)                    -0.16               +18.5
Flat hold, FF (ps)                     +9.6                +11.9
Port-path hold margin, FF (ps)         81.6                69.5
Skew over both levels, SS (ps)         89.4                81.0
Insertion delay, SS (ps)               491.7               492.9
Partition taps, SS (ps)                3.0                 2.7
Hold buffers, partition / top          4.8% / 4.5%         4.8% / 1.9%
SLVT cells, partition / top            19.5% / 9.9%        10.3% / 11.8%
Kernel channel, busiest row            81.8%               75.4%
IR drop, partition / top               0.67% / 1.23%       0.69% / 1.22%
Power, partition / top (mW)            191.7 / 306.6       191.4 / 304.8
Synthesized cells, partition / top     46,150 / 24,201     47,015 / 25,918
=====================================  ==================  ==================

The partition lost 30 ps of setup slack. Its worst path now runs inside the
transfer-function multiplier, from ``u_tf.factor[10]`` through an XOR, an
AND with a fanout of 12 and an adder chain to ``u_tf.product_ii_high[16]``,
at 862.6 ps against a required 885.6 ps. The mended netlist synthesizes to
865 more cells, and the outline is the frozen one (run record fixes-1). The
flat setup miss of release-8 on the phase outputs is gone: the top-to-port
class reads +67.5 ps at SS. In the final netlist ``m_axis_tdata[1]`` and
``m_axis_tdata[31]`` (the worst outputs of the two runs) go from the
register's inverter straight to the output buffer, with no hold cell; the
other outputs were not traced.

3 Spares and fill
=================

The spare check of the final layouts gave the following figures.

=========  ======  =================  ========  ==========================  ==========
Level      Groups  Spare area         Reach     Named blocks                Decap area
=========  ======  =================  ========  ==========================  ==========
Partition  40      96.2 um2 (1.08%)   26.8 um   all pass                    5,033 um2
Top        36      86.6 um2 (1.70%)   27.2 um   APB bridge and frame        7,138 um2
                                                registers at least 67
                                                gates and 8 flip-flops
=========  ======  =================  ========  ==========================  ==========

4 Base of metal revisions
=========================

The routed databases of this run, from ``make layout-checksums``, are the
base from which a metal-only revision of commit deb3636 starts. They are
rebuilt by ``make layout THREADS=4`` at that commit.

.. code-block:: text

   49a11bf5ce3dc09e28891dc8eadd50cc1b772749208aed17a1431296a66dab0b  build/hge_part/pnr/6_route.def
   190025b860dde8530afac5b791a74c7cbceaa461d781aa36b61f3b83f57e2306  build/hge_part/pnr/6_route.v
   6bb18805792a61869577c5d6542cb086178780baec2d9d21356466eb0acee050  build/hge_top/pnr/6_final.def
   782b5e5d68e53770ffe69d3610904f195f076837be7f2cd977be79b6594663c6  build/hge_top/pnr/6_final.v

The experiment folders of run record fixes-1 built the same partition and
top DEFs from the same inputs (equal MD5 sums), but no rebuild of commit
deb3636 itself has been compared with these checksums.

5 Release runs
==============

``signoff run --release`` on the same clone and build gave SIGNOFF PASS at
the partition:

.. code-block:: text

   SIGNOFF PASS hge_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's release run was not made, because it would not have finished
before the session's end, so no release is declared from this run.
