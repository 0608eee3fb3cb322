==============================================================
release-2: make signoff from a fresh clone, both levels passed
==============================================================

Release-2 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=4
RUN_NAME=release-2`` on a fresh clone of commit 6378857, with ``build/`` a
link to an empty folder. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the partition and then on the top in both modes, and then
every own step. It took 1 h 49 min (6,539 s). The machine's used memory,
sampled every 15 s, peaked at 18.3 GB, part of it from a CI run alongside;
the largest single process held 8.5 GB.

Commit 6378857 differs from release-1 (34eace2) in the top's power grid over
the partitions (run record route-5), the hand-off constraints' unit
statement, the datasheet figures' generator and the pending list, from
which the IR row is removed. The partition's inputs are unchanged, and its
routed DEF equals release-1's by checksum. The top's final DEF equals by
checksum that of the rebuild on which route-5's partial sign-off run was
made.

1 Verdict
=========

``make signoff`` ended with every step passed:

.. code-block:: text

   signoff: PASS synth (38 s)
   signoff: PASS equiv (25 s)
   signoff: PASS layout (292 s)
   signoff: PASS handoff (530 s)
   signoff: PASS bumps (1 s)
   signoff: PASS signoff-part (1452 s)
   signoff: PASS partition-load (1 s)
   signoff: PASS signoff-top (3662 s)
   signoff: PASS floorplan (20 s)
   signoff: PASS scan (9 s)
   signoff: PASS xcheck (0 s)
   signoff: PASS proofs-part (115 s)
   signoff: PASS proofs-top (233 s)
   signoff: PASS flat-timing (22 s)
   signoff: PASS clock-targets (20 s)
   signoff: PASS htree (20 s)
   signoff: PASS partition-ir (5 s)
   signoff: PASS partition-ir-bad-load (5 s)
   signoff: PASS port-budgets (34 s)
   signoff: PASS views-timing (53 s)
   signoff: PASS figures (1 s)
   signoff: PASS layout-reports (1 s)
   signoff: SIGNED OFF, 22 passed

The figures step generated the datasheet's section 12 from this run. Its
table of IR shares still said that the top's figure was the project's model
because the command read the drop in a few vias; that text was rewritten to
give both top figures and to add the larger, and the generator was run
again on the same run's outputs (the commit of this record).

1.1 Partition
-------------

.. code-block:: text

   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 14 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hge_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

1.2 Top level
-------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 920 s
   PASS  gatesim      18 of 18 items passed, 1243 s
   PASS  mutants      2 of 2 items passed, 2783 s
   PASS  drc          3 of 3 items passed, 3463 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 193 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hge_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The IR check's items:

.. code-block:: text

   drop/VDD: 1.0204 % (at most 1.5), 7.14 mV at u_part2 (74.844, 250.101)
   drop/VSS: 0.97514 % (at most 1.5), 6.83 mV at u_part1 (320.544, 79.893)

The lock check was not applicable in the clone, which stands where the
locked limits are not beside it; the limits in the clone are the project's,
which equal the locked ones.

The mutation checks list the same survivors as release-1: 19 and 110 at
the partition, 2, 12, 98, 99 and 100 at the top. 19, 2, 12 and 100 are
proven to change no port by the project's module-level proofs (steps
proofs-part and proofs-top, which passed); 110, 98 and 99 survive, as the
design review gives.

2 Figures
=========

The run's figures against release-1 are given in the following table.

=================================  ===============  ===============
Figure                             release-1        release-2
=================================  ===============  ===============
Partition setup, SS                +19.7 ps         +19.7 ps
Partition hold, FF                 +16.3 ps         +16.3 ps
Top setup, SS (sign-off)           +18.6 ps         +18.6 ps
Top hold, FF (sign-off)            +7.8 ps          +7.8 ps
Flat setup, SS                     +19.6 ps         +19.6 ps
Flat hold, FF                      +7.8 ps          +7.8 ps
Insertion delay, SS                514 ps           514 ps
Skew over both levels, SS          88.5 ps          88.5 ps
Partition taps, SS                 0.8 ps           0.8 ps
Top IR drop (sign-off), VDD/VSS    2.01 / 1.98%     1.02 / 0.98%
Top grid model at partition pins   0.64 / 0.73%     0.52 / 0.66%
Top placed cells                   30,811           30,811
Top power (TT workload)            302.7 mW         302.7 mW
Top global route before detailed   29 edges         29 edges
routing, over derated capacity
=================================  ===============  ===============

Only the IR figures changed. ``runs/signoff.csv`` was written again by the
run with the same values.

3 Own checks
============

The project's model of the top grid, on the run's own layout and power:

.. code-block:: text

   PASS VDD  worst at partition pins 0.52 %, over the grid 0.52 % (limit 1.50 %)
   PASS VDD  model against the command at 71737 spine cells: mean -0.44 mV (-1.0 to +0.5),
             90% within 0.91 mV (at most 1.0), worst 3.29 mV
   PASS VSS  worst at partition pins 0.66 %, over the grid 0.66 % (limit 1.50 %)
   PASS VSS  model against the command at 71737 spine cells: mean -0.49 mV (-1.0 to +0.5),
             90% within 0.84 mV (at most 1.0), worst 3.49 mV
   PARTITION IR PASS
   FAIL VDD  worst at partition pins 1.65 % (the partitions' whole Liberty load)
   FAIL VSS  worst at partition pins 2.08 % (the partitions' whole Liberty load)
   partition-ir-bad-load: the model fails on the wrong load, as it must

The hand-off views, loaded in a fresh timer session per corner, agree with
the run within 2.6 ps (worst: SS setup, 16.1 ps against 18.6 ps).

The flat timing of both levels gives the same worst paths as release-1
(inside a partition +19.6 ps at SS, inside the top +7.8 ps hold at FF).

4 Release run and CI
====================

After the run, ``signoff run signoff/hge_top.toml --release`` on the same
clone and build (its own ``--out``) gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2633 s
   PASS  drc          3 of 3 items passed, 3350 s
   PASS  faults       4 of 4 items passed, 181 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hge_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

and then ``signoff run signoff/hge_part.toml --release``, likewise:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1182 s
   PASS  faults       2 of 2 items passed, 10 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hge_part: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Both release runs compare every recorded figure with ``runs/signoff.csv``
(19 at the top, 16 at the partition) and allow nothing open. The
partition's pending rows are none; the top's one row, the global route's
overflow, is the project's own and no check of the sign-off command.

CI (``.ci/run`` with an empty ``HOME``) passed its 16 steps on commit
c6a8209, whose design inputs equal 6378857's, in 1,836 s, and again on
commit a95d3c3, this record's, in 1,705 s.
