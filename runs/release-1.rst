=====================================================
release-1: make signoff from a fresh clone, and 1.0
=====================================================

Release-1 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=4
RUN_NAME=release-1`` on a fresh clone of commit 34eace2, with ``build/`` a
link to an empty folder. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the partition and then on the top in both modes, and then
every own step. It took 2 h 4 min (7,449 s), and the machine's used memory,
sampled every 15 s, peaked at 18.8 GB, part of it from a CI run alongside.
The largest single process held 9.8 GB.

1 Verdict
=========

``make signoff`` ended with 21 steps passed and one failed:

.. code-block:: text

   signoff: PASS synth (38 s)
   signoff: PASS equiv (24 s)
   signoff: PASS layout (267 s)
   signoff: PASS handoff (496 s)
   signoff: PASS bumps (1 s)
   signoff: PASS signoff-part (1738 s)
   signoff: PASS partition-load (0 s)
   signoff: PASS signoff-top (4254 s)
   signoff: PASS floorplan (24 s)
   signoff: PASS scan (11 s)
   signoff: PASS xcheck (0 s)
   signoff: PASS proofs-part (110 s)
   signoff: PASS proofs-top (279 s)
   signoff: PASS flat-timing (26 s)
   signoff: PASS clock-targets (28 s)
   signoff: PASS htree (26 s)
   signoff: PASS partition-ir (5 s)
   signoff: PASS partition-ir-bad-load (5 s)
   signoff: PASS port-budgets (50 s)
   signoff: PASS views-timing (67 s)
   signoff: FAIL figures (0 s)
   signoff: PASS layout-reports (0 s)
   signoff: NOT SIGNED OFF, 21 passed, 1 failed

The failed step generates the datasheet's figures; it is no check of the
design. Its script could not read two lines of the new reports: the
crossing class's hold line, which the flat timing writes as ``none``
because crossings are under hold false paths, and the H-tree report's tap
names. The script was fixed (commit cc0cb10 and the commit of this record)
and run alone on the same run's outputs, which it read in full:

.. code-block:: text

   INTEGRATION FIGURES ERROR: build/measure/flat_paths_slow.rpt:10: 'none' is not a number
   (after the fix)
   wrote doc/integration_figures.rst from run release-1, commit 34eace2

The end-to-end run was not repeated after the fix, so release-1 stands with
that one failed step as run.

1.1 Partition
-------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1548 s
   PASS  mutants      2 of 2 items passed, 1714 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 15 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hge_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check was not applicable in the clone, which stands where the
locked limits are not beside it; the limits in the clone are those of the
project, and the release runs of section 4 compared them.

1.2 Top level
-------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 925 s
   OPEN  ir           0 of 2 items passed, 1279 s
   PASS  gatesim      18 of 18 items passed, 1492 s
   PASS  mutants      2 of 2 items passed, 3210 s
   PASS  drc          3 of 3 items passed, 4035 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 212 s
   SIGNOFF OPEN hge_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, record
   signoff: open ir:drop/VDD (tool row)
   signoff: open ir:drop/VSS (tool row)

The only open items are the IR drop's two rails (2.01% VDD, 1.98% VSS
against 1.5%), which stand on the 'tool:' row of ``signoff/pending`` with the
evidence of run record route-4: the command joins each partition's load to
the middle of its M6 straps. The project's model of the top grid, which
stands in, passed (section 3).

2 Figures
=========

The run's figures against the margins that earlier runs had won are given in
the following table.

=================================  ===============  ===============
Figure                             Before           release-1
=================================  ===============  ===============
Partition setup, SS                +19.7 ps         +19.7 ps
Partition hold, FF                 +16.3 ps         +16.3 ps
Top setup, SS (sign-off)           +24.1 ps         +18.6 ps
Top hold, FF (sign-off)            +8.7 ps          +7.8 ps
Flat setup, SS                     +19.6 ps         +19.6 ps
Flat hold, FF                      +8.7 ps          +7.8 ps
Insertion delay, SS                525 ps           514 ps
Skew over both levels, SS          98 ps            88.5 ps
Partition taps, SS                 4.3 ps           0.8 ps
Top die area                       130,348 um2      130,348 um2
Top placed cells                   31,052           30,811
Top power (TT workload)            824.6 mW         302.7 mW
=================================  ===============  ===============

No kept margin lost more than 5 ps. The top's own setup lost 5.5 ps, and the
flat hold 0.9 ps; route-4 gives the cause (the kernel write data cross the
wider kernel channel). The top's power fell because each partition now
counts with its load by the specified SRAM figures (60.0 mW) instead of its
whole Liberty power.

The flat timing of both levels, with each partition's SPEF read for each
instance, gives the worst path of each class:

.. code-block:: text

   PATHCLASS inside_part slow setup 19.6  u_part0/u_fft.g_stage[0].u_stage.u_cmul.digits_re[15]$_DFF_P_ ...k1_high[18]$_DFF_P_
   PATHCLASS top_to_part slow setup 76.3  scan_in[30] u_part3/st_done$_SDFF_PP0_
   PATHCLASS part_to_top slow setup 45.5  u_part3/u_point.slot_row[1][174]$_SDFFE_PP0P_ scan_out[28]
   PATHCLASS inside_top  slow setup 23.1  u_out.sample_data[1]$_DFF_P_ u_out.u_cordic.x[0][12]$_DFF_P_
   PATHCLASS crossing    slow setup 153.1 rst_n u_part2/reset_n$_DFF_P_
   PATHCLASS inside_part fast hold  16.3  u_part2/u_fft.g_stage[1].u_stage.u_cmul.k1_high[12]$_DFF_P_ ...k1_low[24]$_DFF_P_
   PATHCLASS top_to_part fast hold  64.9  scan_in[1] u_part0/u_point.record[1][9]$_SDFFE_PP0P_
   PATHCLASS part_to_top fast hold  83.1  u_part0/u_fft.g_stage[0].u_stage.u_loop.data_im[8][12]$_DFF_P_ scan_out[6]
   PATHCLASS inside_top  fast hold  7.8   u_kernel.access_data[15]$_DFFE_PP_ u_kernel.access_row[7]$_DFFE_PP_
   PATHCLASS crossing    fast hold  none  (hold false paths)

The worst hold path at FF, from its full report:

.. code-block:: text

   Startpoint: u_kernel.access_data[15]$_DFFE_PP_
   Endpoint: u_kernel.access_row[7]$_DFFE_PP_
      0.3  231.4 ^ u_kernel.access_data[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
     24.0  255.3 v u_kernel.access_data[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
      0.9  267.8 ^ u_kernel.access_row[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  275.8   clock uncertainty
    -35.8  240.0   clock reconvergence pessimism
           247.6   data required time
          -255.4   data arrival time
             7.8   slack (MET)

The partition port groups' paths hold at least 85.8 ps at FF (``kr``),
against the planned port-path hold margin of about 40 ps.

The H-tree report gives the arrival at each tap and local tree root:

.. code-block:: text

   HTREE root                   slow 37.9     fast 19.0
   HTREE centre                 slow 136.7    fast 86.3
   HTREE tap_u_part0            slow 253.8    fast 160.8
   HTREE tap_u_part1            slow 253.7    fast 160.6
   HTREE tap_u_part2            slow 254.4    fast 161.5
   HTREE tap_u_part3            slow 254.1    fast 161.2
   HTREE local_lower_west       slow 261.7    fast 159.0
   HTREE local_upper_east_chain slow 378.5    fast 213.7
   HTREE tap_spread             slow 0.8      fast 0.9
   SRAMLEAD hge_part slow min -23.4 mean 34.8 max 53.7 over 80

3 Own checks
============

The project's model of the top grid, on the run's own layout and power:

.. code-block:: text

   PASS VDD  worst at partition pins 0.64 %, over the grid 0.64 % (limit 1.50 %)
   PASS VDD  model against the command at 71737 spine cells: mean -0.44 mV (-1.0 to +0.5),
             90% within 0.90 mV (at most 1.0), worst 3.29 mV
   PASS VSS  worst at partition pins 0.73 %, over the grid 0.73 % (limit 1.50 %)
   PASS VSS  model against the command at 71737 spine cells: mean -0.48 mV (-1.0 to +0.5),
             90% within 0.84 mV (at most 1.0), worst 3.49 mV
   PARTITION IR PASS
   partition-ir-bad-load: the model fails on the wrong load, as it must

The hand-off views, loaded in a fresh timer session per corner, agree with
the run:

.. code-block:: text

   corner check     views ns  sign-off ns   diff ps  unannotated  loaded  result
   SS     setup     0.016093     0.018609    -2.516          191       0  agrees
   SS     hold      0.021715     0.021715     0.000          191       0  agrees
   FF     setup     0.168678     0.169576    -0.898          191       0  agrees
   FF     hold      0.007769     0.007769     0.000          191       0  agrees
   VIEWS PASS

The mutant proofs passed (``apb_m2``, ``cordic_m12``, ``out_m100`` at the
top; five tasks at the partition), as did the port budgets (400 and 264 ports
agree with the constraints), the scan shift through the routed netlists, the
four-state reset simulation and the floorplan checks.

4 Release runs
==============

``signoff run --release`` compares a run's figures with ``runs/signoff.csv``
and allows nothing open. The partition's release run was made on commit
f313f38, whose partition inputs (RTL, bench, constraints, flow, sign-off
configuration) equal those of 34eace2; the later commits changed only proofs,
documents and the make signoff script:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hge_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's release run was made in the release clone after the run, with the
renewed ``runs/signoff.csv`` (lock compared). It fails only on the IR
drop, which a release does not allow open, and every other check passes,
the record included:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1136 s
           fail drop/VDD: 2.0113 % (at most 1.5), 14.1 mV at u_part3 (320.544, 250.101) [open: tool: ...]
           fail drop/VSS: 1.982 % (at most 1.5), 13.9 mV at u_part1 (320.544, 79.893) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3846 s
   PASS  faults       4 of 4 items passed, 208 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL hge_top (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt

The top's release run thus fails only on the listed 'tool:' row.

5 CI
====

``.ci/run`` on a fresh clone of commit 34eace2, with an empty ``HOME``, passed
16 of 16 steps in 2,011 s (33.5 min), alongside the run.

6 Not checked
=============

The run's peak memory is the machine's, sampled every 15 s, so a shorter
peak may have been missed. The figures step was rerun alone and the whole
run was not repeated. The global route before detailed routing still ends
with 29 gcell edges over derated capacity (pending row
``top-global-route``). The SRAMs' timing views are typical only, so paths
into them and their power are estimates, as the sign-off notes say.
