=====================================================================
release-3: make signoff on the cleared kernel channel, two own misses
=====================================================================

Release-3 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=4
RUN_NAME=release-3`` on a fresh clone of commit d34f9df, with ``build/`` a
link to an empty folder. It took 1 h 59 min (7,147 s). The machine's used
memory, sampled every 15 s, peaked at 15.7 GB with a CI run alongside for
its first 34 minutes; the largest single process held 9.9 GB.

Commit d34f9df carries the four changes of run record route-6, which end
the top's first global route of the route stage with no gcell edge over
derated capacity, and the pending list without the global-route row. The
partition's inputs are those of release-2.

1 Verdict
=========

Both levels passed the sign-off command, and two of the 22 own steps
failed:

.. code-block:: text

   signoff: PASS signoff-part (1624 s)
   signoff: PASS partition-load (0 s)
   signoff: PASS signoff-top (3981 s)
   ...
   signoff: FAIL clock-targets (22 s)
   signoff: PASS htree (22 s)
   signoff: FAIL partition-ir (4 s)
   ...
   signoff: failed steps: clock-targets partition-ir
   signoff: NOT SIGNED OFF, 20 passed, 2 failed

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS hge_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hge_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   setup_slack_ns=0.017858 hold_slack_ns=0.009621 cell_area_um2=4577.5 power_mw=302.34

The route stage's report reads ``0 gcell edges over derated capacity``, and
the top's final DEF equals by checksum that of the route-6 experiment. The
sign-off IR drop at the top is 1.02% (7.14 mV), as in release-2.

2 Skew over both levels
=======================

.. code-block:: text

   FAIL skew                   slow 122.6 ps (limit 120) from u_part1/u_tf.g_table[0].u_table.u_mem/clk (425.8)
                               to u_out.u_cordic.zero[9]$_DFF_P_/CLK (548.4)

The earliest sink is the partition's transfer-table SRAM, which leads its
registers by design, and the latest the output CORDIC, whose 785 registers
hang on one clock gate. Release-2 had the CORDIC's registers spread over
y = 47 to 201 um (10% to 90%) and its latest sink at 514.3 ps. With the
pin strips the channel holds fewer cells, most of the CORDIC's datapath
went below the kernel macros (90% under y = 73 um), while its valid, zero
and first-stage registers stayed between y = 100 and 242 um. The gated
tree then reached 480 ps at the tree stage against a target of 456 ps,
with no delay stage left to take out, and 545 ps after routing. The other
clock figures passed: insertion 548.4 ps (limit 640), partition taps within
2.2 ps, hold buffers 2.7% of the top's cell area, SLVT 7.4% of its cells.

Fix tried (commit cfed2d6): a gate whose registers arrive later than the
target plus the tolerance takes its clock from the H-tree bar at the
nearest tap buffer, one buffer level up, and its delay chain brings it back
to the target. The change moved the CORDIC gate and, in the rebuild, the
kernel's row gate to the lower bar. With the 2 um pin strip it left 2 gcell
edges over capacity ahead of detailed routing, so the strip went to 3 um,
which had ended with none in route-6 as well. Run release-4 built it: the
skew was met, but the lower bar's two gates made the lower taps 11.7 ps
later than the upper ones, and the flat timing then failed on the phase
stream's outputs. The change was reverted (commit 4407e2c), and the skew
miss stands in ``signoff/pending`` (``clock-skew``).

3 The grid model against the command
====================================

.. code-block:: text

   PASS VDD  worst at partition pins 0.52 %, over the grid 0.52 % (limit 1.50 %), 22062 nodes, 0 vias off the model
   FAIL VDD  model against the command at 68156 spine cells: mean -0.77 mV (-1.0 to +0.5), 90% within 1.66 mV (at most 1.0), ...
   PASS VSS  worst at partition pins 0.66 %, over the grid 0.66 % (limit 1.50 %), 21480 nodes, 0 vias off the model
   FAIL VSS  model against the command at 68156 spine cells: mean -0.85 mV (-1.0 to +0.5), 90% within 1.83 mV (at most 1.0), ...

The drop at the partitions' pins passed, but the model's check against the
sign-off command at the top's own cells failed. The model hung each spine
cell on the nearest M6-M7 via; with the core's M7 straps gone from the
kernel channel, that via lies over a kernel macro for a channel cell, and
the M6 path in between was left out.

Fix (commit 8dae8a8): the model reads the M5-M6 vias and hangs each cell on
the nearest one. Run alone on this run's outputs, the step then passed:

.. code-block:: text

   PASS VDD  model against the command at 68156 spine cells: mean -0.25 mV (-1.0 to +0.5), 90% within 0.73 mV (at most 1.0), ...
   PASS VSS  model against the command at 68156 spine cells: mean -0.35 mV (-1.0 to +0.5), 90% within 0.79 mV (at most 1.0), ...
   PARTITION IR PASS

and the wrong-load case still failed (1.65% VDD, 2.08% VSS at the
partitions' pins). On release-2's outputs the new model reads 90% within
0.58 and 0.61 mV, against 0.91 and 0.84 mV with the old one.

4 Other figures
===============

=========================  ================  ================
Figure                     release-2         release-3
=========================  ================  ================
Top setup slack, SS        +18.6 ps          +17.9 ps
Top hold slack, FF         +7.8 ps           +9.6 ps
Partition setup / hold     +19.7 / +16.3 ps  +19.7 / +16.3 ps
Flat setup, SS             +19.6 ps          +19.6 ps
Flat hold, FF              +7.8 ps           +9.6 ps
Top cell area              4,679 um2         4,578 um2
Top power, TT workload     302.7 mW          302.3 mW
Gcell edges over capacity  29                0
=========================  ================  ================

The hand-off views agree with the run within 2.6 ps (SS setup).

The landed flow is this run's (the revert in 4407e2c restores it), so its
figures stand in ``runs/signoff.csv``, the datasheet's generated section and
the README. Its own steps are those of this run, except the grid model,
whose new version passed on this run's outputs as section 3 gives; the
whole of ``make signoff`` was not run again on the landed commit.

CI (``.ci/run`` with an empty ``HOME``) passed its 16 steps on commit
dd2a579, whose flow equals this run's, in 1,843 s.
