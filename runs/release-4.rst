==============================================================
release-4: the deep-gate rule meets the skew, flat setup fails
==============================================================

Release-4 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=4
RUN_NAME=release-4`` on a fresh clone of commit 8dae8a8, with ``build/`` a
link to an empty folder. It took 1 h 52 min (6,749 s); the machine's used
memory peaked at 16.4 GB with a CI run alongside for its first 31 minutes,
and the largest single process held 9.3 GB. Commit 8dae8a8 adds to
release-3 the rule that hangs a late clock gate on the H-tree bar, the
3 um pin strip (commit cfed2d6) and the grid model that hangs the spine's
cells on the M5-M6 vias (commit 8dae8a8).

1 Verdict
=========

.. code-block:: text

   SIGNOFF PASS hge_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hge_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   signoff: FAIL flat-timing (20 s)
   signoff: PASS clock-targets (17 s)
   signoff: PASS partition-ir (4 s)
   signoff: failed steps: flat-timing
   signoff: NOT SIGNED OFF, 21 passed, 1 failed

The route stage's first global route ended with no gcell edge over derated
capacity. The sign-off command read setup +24.9 ps and hold +8.5 ps at the
top, and the IR drop 1.02%. The two own steps that release-3 missed passed:

.. code-block:: text

   PASS skew                   slow 89.7 ps (limit 120) from u_part2/u_tf.g_table[0].u_table.u_mem/clk (416.6)
                               to u_out.u_cordic.x[10][0]$_DFF_P_/CLK (506.3)
   PASS partition taps         slow spread 7.3 ps (limit 15): u_part0 251.0, u_part1 251.7, u_part2 244.4, u_part3 244.8
   PASS VDD  model against the command at 66475 spine cells: mean -0.22 mV (-1.0 to +0.5), 90% within 0.67 mV (at most 1.0), ...
   PASS VSS  model against the command at 66475 spine cells: mean -0.31 mV (-1.0 to +0.5), 90% within 0.70 mV (at most 1.0), ...

2 Flat setup on the phase stream's outputs
==========================================

.. code-block:: text

   FLAT TIMING FAIL corner slow clocks propagated: setup WNS -13.49 ps, hold WNS 5.51 ps
   PATHCLASS inside_top  slow setup -13.5 u_out.m_axis_tdata[21]$_DFF_P_ m_axis_tdata[21]

The path is the output register, its inverter, four hold buffers
(``hold6781``, ``hold7068``, ``hold7333``, ``hold7616``, about 30 ps each at
SS) and the port buffer. In release-3 the same output has no hold buffer.
The CORDIC's and the row register's gates on the lower bar made the lower
taps later than the upper ones (7.3 ps at sign-off, 11.7 ps in the flow's
own report), so the output registers near the north edge, on upper taps,
are clocked early against the port budget's reference register, and each
round of hold repair added a buffer there. The sign-off command times the
same path at +56.6 ps against its reference (``u_regs.tiles_out[19]``);
the flat timing, in which the budget's reference register at the mean
arrival is one of a partition (``u_part0/u_fft.u_reorder...`` at 395 ps
with the early derate), reads -13.5 ps. The report's 20 worst endpoints are
all phase-stream outputs, failing by 0.5 to 13.5 ps (TNS -138.6 ps).

3 Decision
==========

The rule was reverted (commit 4407e2c), so that the landed flow is that of
release-3, whose timing passes in every analysis and whose skew misses by
2.6 ps. The skew stands in ``signoff/pending``. A fix that keeps the taps
balanced, such as a load on the upper bar that matches the gates on the
lower one, or a CORDIC placement that keeps its registers together, was not
tried in this session.

============================  ===========  ===========
Figure                        release-3    release-4
============================  ===========  ===========
Skew over both levels, SS     122.6 ps     89.7 ps
Partition taps spread, SS     2.2 ps       7.3 ps
Flat setup, SS                +19.6 ps     -13.5 ps
Top setup, sign-off           +17.9 ps     +24.9 ps
Top hold, sign-off            +9.6 ps      +8.5 ps
Top cell area                 4,578 um2    4,615 um2
Gcell edges over capacity     0            0
============================  ===========  ===========
