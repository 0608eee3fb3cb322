=======================================================
release-8: make signoff with spare cells at both levels
=======================================================

Release-8 is ``make signoff SIGNOFF_FLAGS=--record THREADS=4
RUN_NAME=release-8`` on a fresh clone of commit 6a91333 with ``build/`` a
link to an empty folder. It carries the spare cells of both levels and the
partition's decap fill (specification, section 12, and run record spares-1)
on the frozen RTL of release 1.3. It was meant as the run of release 1.4,
and it is not a release: the project's flat timing missed setup at SS by
0.16 ps.

1 Verdict
=========

The run took 2 h 2 min (7,313 s), and its largest single process held
10.0 GB. A CI run went alongside for 35 minutes. A first start on commit
a86b087 was stopped in its partition sign-off, when the review of the spare
plan found the APB bridge's groups out of reach (design review, case S1).
Every step but one passed:

.. code-block:: text

   signoff: PASS synth (33 s)
   signoff: PASS equiv (23 s)
   signoff: PASS layout (301 s)
   signoff: PASS handoff (536 s)
   signoff: PASS bumps (1 s)
   signoff: PASS checksums (0 s)
   signoff: PASS signoff-part (1650 s)
   signoff: PASS partition-load (0 s)
   signoff: PASS signoff-top (3624 s)
   signoff: PASS floorplan (15 s)
   signoff: PASS spares (17 s)
   signoff: PASS scan (7 s)
   signoff: PASS xcheck (0 s)
   signoff: PASS proofs-part (125 s)
   signoff: PASS proofs-top (212 s)
   signoff: PASS kernel-proofs (371 s)
   signoff: PASS kernel-proof-faults (22 s)
   signoff: PASS power-mutants (28 s)
   signoff: FAIL flat-timing (45 s)
   signoff: PASS clock-targets (32 s)
   signoff: PASS htree (34 s)
   signoff: PASS partition-ir (60 s)
   signoff: PASS partition-ir-bad-load (66 s)
   signoff: PASS port-budgets (40 s)
   signoff: PASS views-timing (69 s)
   signoff: PASS figures (2 s)
   signoff: PASS layout-reports (0 s)
   signoff: NOT SIGNED OFF, 26 passed, 1 failed

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS hge_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hge_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``signoff run --release`` on the same clone and build gave SIGNOFF PASS at
the partition (29 checks passed, 913 s) and then at the top (30 checks
passed, 1,456 s), one after the other. The lock check was not applicable
because the clone stands outside the folder that holds the locked limits;
``signoff lock`` in the working checkout gives LOCK PASS.

2 The miss
==========

Flat timing of both levels at SS fails on the phase outputs:

.. code-block:: text

   corner slow  setup WNS    -0.16 ps  TNS      -0.16 ps  hold WNS    32.39 ps  THS       0.00 ps
   PATHCLASS top_to_port  slow setup -0.2 u_out.m_axis_tdata[31]$_DFF_P_ m_axis_tdata[31]
   FLAT TIMING FAIL corner slow clocks propagated: setup WNS -0.16 ps, hold WNS 32.39 ps

The path runs from the output register through its inverter and output
buffer, and then through a BUFx2 and an HB1xp67 that hold repair added:

.. code-block:: text

   473.15 ^ u_out.m_axis_tdata[31]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
   645.50 ^ output213/Y (BUFx2_ASAP7_75t_R)
   671.84 ^ hold10531/Y (BUFx2_ASAP7_75t_R)
   746.15 ^ hold10472/Y (HB1xp67_ASAP7_75t_R)
   388.04 1102.04   clock network delay (propagated)
  -360.00  746.42   output external delay

The route stage's extraction found the phase outputs' hold 2.0 ps short at
FF (28 endpoints, worst ``m_axis_tdata[26]``), and its hold repair put
two cells on each of the 32 phase outputs, about 100 ps at SS, where 2 ps
were missing. In release-7 the same stage found no hold miss at the outputs
and they carried no hold cell. The top's own sign-off reads the path with
room (its worst setup slack is +21.6 ps), because there the output delay
counts from the mean clock arrival of the top's registers, while the flat
timing counts it from the mean arrival over both levels (388 ps at SS).
It is the mechanism of run record release-4, where hold buffers on the
same outputs broke flat setup by 13.5 ps. The miss stands in
``tb/pending`` as ``flat-setup``. No fix was tried in this session. With the cells in place, flat timing gives the phase outputs +49.6 ps of
hold at FF, far more than the 2 ps that the top's own analysis found
missing, which suggests that the top's reference for the port budgets,
the mean arrival of its own registers, stands later than the block-wide
mean. Fixes for the next run are a port budget reference at the top that
counts the partitions' registers too, hold cells on the phase outputs sized
for the miss, or a scripted ECO stage on the routed database that swaps the
two cells for the fastest cell that still meets output hold at FF, with the
flat timing read after each.

3 Spare cells
=============

The spare stage's reports give the groups by kind, as follows for the
partition (the top has 36 groups of the same kind, 756 cells):

.. code-block:: text

   kind     master                 per group   total
   inv      INVx2_ASAP7_75t_R              4     160
   buf      BUFx4_ASAP7_75t_R              2      80
   nand2    NAND2x1_ASAP7_75t_R            2      80
   nor2     NOR2x1_ASAP7_75t_R             2      80
   aoi22    AOI22x1_ASAP7_75t_R            1      40
   oai22    OAI22x1_ASAP7_75t_R            1      40
   xor2     XOR2x2_ASAP7_75t_R             1      40
   ao22     AO22x1_ASAP7_75t_R             2      80
   flop     SDFHx1_ASAP7_75t_R             2      80
   tiehi    TIEHIx1_ASAP7_75t_R            1      40
   tielo    TIELOx1_ASAP7_75t_R            1      40
   hold     TIELOx1_ASAP7_75t_R            -      80

The top's named blocks and their spares within 40 um:

.. code-block:: text

   block                   x        y  gates  flops
   apb_bridge          174.4     17.0     90     12
   frame_registers     188.0     50.2     75      9
   distributor         191.9     28.6    107     14
   kernel_command      186.8    225.9     15      2
   output_cordic       197.3     17.3     99     14

The spare check of ``make signoff`` on the final layouts passed at both
levels, and its failing case failed as it must:

.. code-block:: text

   PASS  reach            10112 registers, 0 farther than 40 um from a free spare flop, largest 28.9 um (u_fft.g_stage\[1\]...)
   FIGURE spare_area_um2 96.2 (1.09 % of 8865.3 um2 of cells)
   FIGURE decap_area_um2 5013.1
   SPARE CHECK PASS
   PASS  reach            6570 registers, 0 farther than 40 um from a free spare flop, largest 27.1 um (u_out.in_data\[43\]$_SDFF_PP0_)
   PASS  need             apb_bridge: 213 registers, 0 short of 40 gates and 8 flops within 40 um, fewest 66 and 8 (u_apb.result_data\[1\]$_DFFE_PP_)
   PASS  need             frame_registers: 150 registers, 0 short of 40 gates and 8 flops within 40 um, fewest 74 and 9 (u_regs.kernel_wdata\[26\]...)
   FIGURE spare_area_um2 86.6 (1.64 % of 5290.3 um2 of cells)
   FIGURE decap_area_um2 6908.2
   SPARE CHECK PASS
   fault: removed group spare_g39, left spare_g00_nand2_0/A floating
   FAIL  count            819 of 840 planned cells in 40 groups (19 spares and 2 holding ties a group), missing 21, first spare_g39_inv_0
   FAIL  ties             1560 spare inputs, 1 not on a holding tie of their group, first spare_g00_nand2_0/A floating
   SPARE CHECK FAIL: 3 checks failed

The spares are in the final netlists that the power checks simulate, so
their leakage is in the power figures. At TT, OpenSTA gives the 840 spare
cells of a partition 0.09 uW of leakage and the top's 756 cells 0.09 uW,
against 2.72 mW and 1.09 mW for the whole levels at sign-off's corner.

4 Kernel channel
================

Every global route ended with no gcell edge over derated capacity. The
channel's rows at the grt stage's last global route:

========  =====  =====  ======  ========  =====
Row y um  Nets   Wires  Tracks  Reserved  Use %
========  =====  =====  ======  ========  =====
79.80       399    399     671        89   59.4
95.19       448    449     671        89   66.9
104.88      468    468     671        89   69.7
112.86      494    495     669        89   74.0
124.83      493    493     671        89   73.4
140.22      513    513     671        89   76.4
155.04      521    521     671        89   77.6
164.73      509    509     671        89   75.8
172.14      535    535     671        89   79.7
185.25      507    508     671        89   75.7
200.07      507    507     670        89   75.7
206.91      549    549     671        89   81.8 *
220.02      488    488     671        89   72.7
234.84      433    433     671        89   64.5
250.23      347    348     671        89   51.8
========  =====  =====  ======  ========  =====

At the route stage's global route the busiest row is y 206.34 um at 81.5%,
and the ECO stage's incremental route leaves it at 81.3%.

5 Figures
=========

The run's figures against release-7 are given in the following table.

==============================  ================  ================
Figure                          release-7         release-8
==============================  ================  ================
Top die area                    128,372 um2       128,372 um2
Top setup slack, SS             +25.9 ps          +21.6 ps
Top hold slack, FF              +8.0 ps           +7.8 ps
Partition setup / hold          +19.7 / +16.3 ps  +53.3 / +15.8 ps
Flat setup, SS                  +19.6 ps          -0.16 ps (missed)
Flat hold, FF                   +10.2 ps          +9.6 ps
Skew over both levels, SS       83.6 ps           89.4 ps
Insertion delay, SS             486.2 ps          491.7 ps
Partition taps, SS              2.4 ps            3.0 ps
Port-path hold margin, FF       77.5 ps           81.6 ps
Hold buffers, top / partition   1.6 / 4.7%        4.5 / 4.8%
SLVT cells, top / partition     11.9 / 13.7%      9.9 / 19.5%
Top cell area                   4,830 um2         5,090 um2
Partition cell area             8,493 um2         8,688 um2
Power, top / partition, TT      302.2 / 190.7 mW  306.6 / 191.7 mW
IR drop, top / partition        1.25 / 0.76%      1.23 / 0.67%
Channel's busiest row, grt      80.1%             81.8%
Gcell edges over capacity       0                 0
Tile interval, 270 points       8,205 cycles      8,205 cycles
==============================  ================  ================

The flat setup margin is lost by 19.8 ps, for the reason of section 2. The
top's setup slack falls 4.3 ps and every other margin of release 1.3 is
kept or within 5 ps of it. The top's hold buffers rise from 1.6 to 4.5% of
its cell area: two kernel macros lead their registers by only 4.1 and
4.3 ps at FF (29.4 and 30.5 ps in release-7), since the copies of the
kernel row gates fell into other groups with other delay chains, so hold
repair buffered the macros' inputs (1,404 buffers in shift mode). The
partition's SLVT share rises from 13.7 to 19.5%, within the 25% limit. The
top's power rises by the partitions' load (61.0 mW each, 60.0 before).

6 Base of metal revisions
=========================

The routed databases of commit 6a91333 are the base from which a
metal-only revision of this design starts. ``make layout THREADS=4`` at
that commit rebuilds them (synthesis first), and ``make layout-checksums``
prints their checksums. The run's step ``checksums`` gave:

.. code-block:: text

   9064c6e585cfce35784ee1ca10e9d4bfd551c9ec2dd5f13ae640060af2b90aed  build/hge_part/pnr/6_route.def
   476a2db9f2d306d2df0a7ed1cfa97bf14b222de3880fc1f2e4612389b4de04f8  build/hge_part/pnr/6_route.v
   d518008d5edcedc01677ae0a43ca51189c3715bef9e7c195ff9798f4002d0755  build/hge_top/pnr/6_final.def
   04b36173e3c9ce8aed45f6d6a57cfe4dbaf3c5bd3735f53d618a8af28a1b28ae  build/hge_top/pnr/6_final.v

The CI run on the same commit, in another clone with its own empty
``build/``, built both levels again and gave the same four checksums, as
did the second trial build of run record spares-1. Because this run is not
a release, the base of release 1.4 is still to be named by the run that
declares it.

7 Not run or open
=================

The flat setup miss is open, and with it release 1.4. The SRAM
views are typical-only, so the power and the IR drop are estimates.
