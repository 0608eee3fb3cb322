=======================================================
release-5: make signoff signed off at commit 13c5f78
=======================================================

Release-5 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=4
RUN_NAME=release-5`` on a fresh clone of commit 13c5f78, with ``build/`` a
link to an empty folder. It took 1 h 48 min (6,458 s). The machine's used
memory, sampled every 15 s, peaked at 15.8 GB with a CI run alongside; the
largest single process held 9.1 GB.

Commit 13c5f78 differs from release-3 (d34f9df) in the top's ECO stage,
which feeds the output CORDIC's clock gate from the tap of its own row (run
record clock-1). Synthesis, the partition and the top's stages up to the
route stage are unchanged: the route stage's report reads ``0 gcell edges
over derated capacity``, and the top's final DEF equals by checksum that of
the clock-1 experiment.

1 Verdict
=========

Both levels passed the sign-off command, and every own step passed:

.. code-block:: text

   signoff: PASS signoff-part (1516 s)
   signoff: PASS partition-load (0 s)
   signoff: PASS signoff-top (3656 s)
   signoff: PASS floorplan (16 s)
   signoff: PASS scan (8 s)
   signoff: PASS xcheck (0 s)
   signoff: PASS proofs-part (89 s)
   signoff: PASS proofs-top (178 s)
   signoff: PASS flat-timing (20 s)
   signoff: PASS clock-targets (18 s)
   signoff: PASS htree (19 s)
   signoff: PASS partition-ir (5 s)
   signoff: PASS partition-ir-bad-load (5 s)
   signoff: PASS port-budgets (33 s)
   signoff: PASS views-timing (48 s)
   signoff: PASS figures (1 s)
   signoff: PASS layout-reports (0 s)
   signoff: SIGNED OFF, 22 passed

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS hge_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hge_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The lock check was not applicable because the clone stands outside the
folder that holds the locked limits. The clone's limits files equal the
locked ones, which ``signoff lock`` compares in the working checkout.

2 Clock targets
===============

.. code-block:: text

   PASS insertion delay        slow max 512.6 ps (limit 640) at u_out.u_cordic.zero[9]$_DFF_P_/CLK, 46696 sinks
   PASS skew                   slow 86.9 ps (limit 120) from u_part1/u_tf.g_table[0].u_table.u_mem/clk (425.8) to u_out.u_cordic.zero[9]$_DFF_P_/CLK (512.6)
   PASS partition taps         slow spread 2.2 ps (limit 15): u_part0 255.7, u_part1 253.5, u_part2 254.9, u_part3 255.2
   PASS hold buffers hge_top   2.74 % of cell area (limit 7 %): 1957 cells named hold*, 125.5 of 4580.7 um2
   PASS SLVT cells hge_top     7.40 % of cells (limit 25 %): 2236 of 30209
   PASS skew                   fast 68.8 ps (limit 120) from u_fifo3.u_mem.u_mem/clk (247.8) to u_part3/u_bank[10].u_unit.u_tile_bank.u_mem/rclk (316.6)

The CORDIC's registers still set the latest sink, 36 ps earlier than in
release-3. The clock slew has no limit in the constraints, so none was
measured.

3 Grid model
============

.. code-block:: text

   PASS VDD  worst at partition pins 0.52 %, over the grid 0.52 % (limit 1.50 %), 23272 nodes, 0 vias off the model
   PASS VDD  model against the command at 68220 spine cells: mean -0.25 mV (-1.0 to +0.5), 90% within 0.72 mV (at most 1.0), ...
   PASS VSS  worst at partition pins 0.66 %, over the grid 0.66 % (limit 1.50 %), 22690 nodes, 0 vias off the model
   PASS VSS  model against the command at 68220 spine cells: mean -0.35 mV (-1.0 to +0.5), 90% within 0.79 mV (at most 1.0), ...

With each partition at its whole Liberty load the model failed, as it must
(1.65% VDD, 2.08% VSS at the partitions' pins).

4 Other figures
===============

The run's figures against release-3 are given in the following table.

=========================  ================  ================
Figure                     release-3         release-5
=========================  ================  ================
Top setup slack, SS        +17.9 ps          +16.2 ps
Top hold slack, FF         +9.6 ps           +9.6 ps
Partition setup / hold     +19.7 / +16.3 ps  +19.7 / +16.3 ps
Flat setup, SS             +19.6 ps          +16.2 ps
Flat hold, FF              +9.6 ps           +8.0 ps
Skew over both levels, SS  122.6 ps          86.9 ps
Top cell area              4,578 um2         4,581 um2
Top power, TT workload     302.3 mW          302.3 mW
Top IR drop (sign-off)     1.02%             1.02%
Gcell edges over capacity  0                 0
=========================  ================  ================

Flat setup loses 3.4 ps and flat hold 1.6 ps against release-3, and 0.7 ps
against the +8.7 ps of hold that was won in route-3. The worst flat setup
path now ends in the CORDIC (``u_out.sample_data[2]`` to
``u_out.u_cordic.x[0][12]``), whose registers are clocked about 30 ps
earlier, and the worst flat hold path is the phase stream's output
``m_axis_tdata[16]``, as before. The hand-off views agree with the sign-off
run within 0.7 ps at every corner.

The mutation checks list the same survivors as release-3 (110 of the
partition, 98 and 99 of the top), each listed in the design review.

5 Release runs and CI
=====================

After the run, ``signoff run signoff/hge_top.toml --release`` on the same
clone and build (its own ``--out``) took 55 min and gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2480 s
   PASS  drc          3 of 3 items passed, 3152 s
   PASS  faults       4 of 4 items passed, 171 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hge_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

and then ``signoff run signoff/hge_part.toml --release``, likewise, 23 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1183 s
   PASS  faults       2 of 2 items passed, 11 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hge_part: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Both release runs compare every recorded figure with the run's renewed
``runs/signoff.csv`` (19 at the top, 16 at the partition) and allow nothing
open. The clone's pending list still held the skew row, an own key that no
check of the sign-off command reads; it is empty from commit 666d293 on.
Commit 13c5f78 is therefore release 1.2.

CI (``.ci/run`` with an empty ``HOME``) passed its 16 steps on commit
13c5f78 in 1,894 s, alongside this run, and on commit cc09e7d, which
declares the release, in 1,614 s. A first local attempt, started with
an emptied environment, failed its layout steps because ``FLOW_HOME`` was
unset; that is an error of the invocation, and the CI entry was not changed.
