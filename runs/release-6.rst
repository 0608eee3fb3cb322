=========================================================
release-6: make signoff on the kernel server by macro row
=========================================================

Release-6 is ``make signoff SIGNOFF_FLAGS=--record THREADS=4
RUN_NAME=release-6`` on a fresh clone with ``build/`` a link to an empty
folder. It took three attempts. The first two found faults of the flow, whose
causes and fixes are given in section 1 and in run record kernel-1; the third,
on commit d097392, is the run whose figures the README and the datasheet
give.

1 The first two attempts
========================

The first attempt, on commit 00e27a2, stopped at the top's route stage:

.. code-block:: text

   Error: route.tcl, 44 global route: 1 gcell edges over derated capacity ahead of detailed routing

Its grt stage had missed setup by 68 ps on the upper partitions' scan
inputs. The port budgets count from the register nearest the mean clock
arrival, which the constraints find when they are read; the grt, shift and
route stages read them before any parasitics, and chose a register at
631 ps against a mean near 460. Commit a320d28 reads the constraints again
on routed wires, runs the top's scan chains through one clock net's
registers after another, pads the kernel's cells and makes the grt stage
check its own global route.

The second attempt, on commit ebd42a2, routed and failed two checks of the
top:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
         fail other/rst_n: rst_n, u_part*.rst_n: matches no crossing that an earlier entry has not taken
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.7756 % (at most 1.5), 19.4 mV at clock_local_upper_east_feed_delay0 (197.316, 250.29)
         fail drop/VSS: 2.7 % (at most 1.5), 18.9 mV at htree_local_lower_east (196.668, 80.46)

The reset bypass of commit ea495a1 leaves no arc from ``rst_n`` to the
partitions' reset pins in the routed netlist, so the crossing entry that
had described that arc matched nothing; it is removed. The entry had been
kept because a check with ``--only crossings`` listed the arc, but that
check read an older layout left in its build folder. The channel's track
reserve, made at the floorplan, had held the grid generator off the
channel's M5 straps; commit d097392 makes it after the grid. The partition
of that attempt equals the third's (same netlist, DEF and views); its
``signoff run --release`` is given in section 5.

2 Verdict
=========

The third attempt, on commit d097392, took 1 h 57 min (7,041 s); its largest
single process held 9.4 GB, and a CI run and the partition's release run
went alongside for part of the time. Both levels passed the sign-off
command, and one own step failed, the clock targets:

.. code-block:: text

   signoff: PASS synth (34 s)
   signoff: PASS equiv (24 s)
   signoff: PASS layout (343 s)
   signoff: PASS handoff (457 s)
   signoff: PASS bumps (0 s)
   signoff: PASS signoff-part (1502 s)
   signoff: PASS partition-load (0 s)
   signoff: PASS signoff-top (3664 s)
   signoff: PASS floorplan (16 s)
   signoff: PASS scan (8 s)
   signoff: PASS xcheck (0 s)
   signoff: PASS proofs-part (146 s)
   signoff: PASS proofs-top (180 s)
   signoff: PASS kernel-proofs (387 s)
   signoff: PASS kernel-proof-faults (20 s)
   signoff: PASS power-mutants (24 s)
   signoff: PASS flat-timing (26 s)
   signoff: FAIL clock-targets (19 s)
   signoff: PASS htree (16 s)
   signoff: PASS partition-ir (41 s)
   signoff: PASS partition-ir-bad-load (44 s)
   signoff: PASS port-budgets (35 s)
   signoff: PASS views-timing (54 s)
   signoff: PASS figures (1 s)
   signoff: PASS layout-reports (0 s)
   signoff: failed steps: clock-targets
   signoff: NOT SIGNED OFF, 24 passed, 1 failed

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS hge_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hge_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The lock check was not applicable because the clone stands outside the
folder that holds the locked limits; ``signoff lock`` in the working
checkout gives LOCK PASS. The top's layout equals by checksum that of the
experiment on the same netlist in run record kernel-1, and the partition's
DEF, netlist and views equal release-5's. Its GDS differs from release-5's
only in the date fields of its records.

3 Kernel channel
================

Each table gives rows of the channel's report at a stage, as the flow
writes it (``reports/6_*_channel.rpt``): the nets and wires that cross the
row on M3, M5 and M7 between the two macro columns, the derated vertical
tracks there (reserved tracks included, since they are free) and the use;
the busiest row is marked. In release-5 the channel was 19.5 um wide and
held no reserve. Its rows at the route stage's global route were the
following.

========  =====  =====  ======  ========  =====
Row y um  Nets   Wires  Tracks  Reserved  Use %
========  =====  =====  ======  ========  =====
79.80       478    480     970         0   49.5
95.19       773    774     970         0   79.8
104.88      854    855     970         0   88.1
112.86      892    893     966         0   92.4
124.83      938    939     970         0   96.8
140.22      908    908     970         0   93.6
155.04      923    925     970         0   95.3
164.73      854    854     970         0   88.0
172.14      947    947     970         0   97.6 *
185.25      843    843     970         0   86.9
200.07      746    747     968         0   77.2
206.91      678    678     970         0   69.9
220.02      600    601     970         0   61.9
234.84      450    450     970         0   46.4
250.23      247    247     970         0   25.5
========  =====  =====  ======  ========  =====

In release-6 the channel is 13.5 um wide, with 95 tracks of M5 and M7 held
free. Every global route ended with no gcell edge over derated capacity. At
the grt stage's last global route:

========  =====  =====  ======  ========  =====
Row y um  Nets   Wires  Tracks  Reserved  Use %
========  =====  =====  ======  ========  =====
79.80       405    406     671        95   60.5
95.19       432    432     671        95   64.3
104.88      471    471     671        95   70.2
112.86      493    494     669        95   73.8
124.83      511    511     671        95   76.1
140.22      508    508     671        95   75.7
155.04      512    513     671        95   76.4
164.73      501    501     671        95   74.6
169.86      533    533     671        95   79.4 *
172.14      524    524     671        95   78.0
185.25      486    486     671        95   72.4
200.07      488    488     670        95   72.8
206.91      530    532     671        95   79.2
220.02      466    466     671        95   69.4
234.84      409    409     671        95   60.9
250.23      349    350     671        95   52.1
========  =====  =====  ======  ========  =====

At the route stage's global route, ahead of detailed routing:

========  =====  =====  ======  ========  =====
Row y um  Nets   Wires  Tracks  Reserved  Use %
========  =====  =====  ======  ========  =====
79.80       410    410     671        95   61.1
95.19       434    434     671        95   64.6
104.88      473    473     671        95   70.4
112.86      490    490     669        95   73.2
124.83      505    505     671        95   75.2
140.22      495    495     671        95   73.7
155.04      501    501     671        95   74.6
164.73      503    503     671        95   74.9
169.86      532    532     671        95   79.2 *
172.14      524    524     671        95   78.0
185.25      483    483     671        95   71.9
200.07      489    489     670        95   73.0
206.91      527    527     671        95   78.5
220.02      459    459     671        95   68.4
234.84      407    407     671        95   60.6
250.23      344    345     671        95   51.4
========  =====  =====  ======  ========  =====

At the ECO stage's incremental global routes (the clock gate feeds, then the
one repair round), the busiest rows stood at 79.4% and 79.2%. The nets
crossing the gap between the macro rows (y = 164.7 um) fell from 857 to 501,
and those of the busiest row from 941 to 533.

4 Figures
=========

The run's figures against release-5 are given in the following table.

==============================  ================  ================
Figure                          release-5         release-6
==============================  ================  ================
Top die area                    130,348 um2       128,372 um2
Top setup slack, SS             +16.2 ps          +14.9 ps
Top hold slack, FF              +9.6 ps           +8.2 ps
Partition setup / hold          +19.7 / +16.3 ps  +19.7 / +16.3 ps
Flat setup, SS                  +16.2 ps          +14.6 ps
Flat hold, FF                   +8.0 ps           +8.6 ps
Skew over both levels, SS       86.9 ps           126.4 ps
Insertion delay, SS             512.6 ps          551.0 ps
Partition taps, SS              2.2 ps            3.2 ps
Top synthesized cells           24,517            24,201
Top cell area                   4,581 um2         4,856 um2
Top power, TT workload          302.3 mW          301.9 mW
Top IR drop (sign-off)          1.02%             1.25%
Channel's busiest row, route    97.6%             79.2%
Gcell edges over capacity       0                 0
==============================  ================  ================

The project's own model of the top grid reads 0.50% VDD and 0.52% VSS at
the partitions' pins, 90% of its spine cells within 0.59 and 0.67 mV of the
sign-off command, and fails with each partition at its whole Liberty load
(1.58% and 1.66%), as it must.

The skew misses its limit:

.. code-block:: text

   PASS insertion delay        slow max 551.0 ps (limit 640) at u_kernel.g_row[1].data[32]$_SDFF_PP0_/CLK, 46977 sinks
   FAIL skew                   slow 126.4 ps (limit 120) from u_part3/u_tf.g_table[0].u_table.u_mem/clk (424.6) to u_kernel.g_row[1].data[32]$_SDFF_PP0_/CLK (551.0)
   PASS partition taps         slow spread 3.2 ps (limit 15): u_part0 255.6, u_part1 255.1, u_part2 252.6, u_part3 252.4
   PASS skew                   fast 76.7 ps (limit 120) from u_fifo3.u_mem.u_mem/clk (242.1) to u_part0/u_bank[10].u_unit.u_tile_bank.u_mem/rclk (318.8)

The latest sink is now the upper kernel row register. Its clock gate stands
in the kernel channel at (197.1, 198.7) um, but the placer spread its 256
registers from y = 67.5 to 262.4 um, down past the lower macro row, so the
gated tree spans most of the spine's height: its mean arrival was 519.2 ps
at the clock tree stage against a target of 455.4 ps, with no delay stage to
remove. No fix was tried in this session; the miss stands in
``tb/pending``. Keeping each row register beside its own macro row is the
fix to try first.

The margins against release-5: flat setup loses 1.6 ps (its worst path is
now ``u_kernel.access_word[2]`` to ``u_kernel.access_rdata[26]``), flat hold
gains 0.6 ps, the partition's hold is unchanged at +16.3 ps, and the top's
own setup and hold lose 1.3 and 1.4 ps. No loss reaches 5 ps. The worst true
path from a top register to a partition register is +105.7 ps at SS setup
and +100.3 ps at FF hold, and the worst port path's hold margin at FF is
+81.4 ps (from ``u_part3/kr_row[2]`` to ``u_kernel.index_in[32]``).

The mutation check of the top gives 90% (release-5: 93%). Its survivors
are 2, 12 and 100 (proven, as before), 20 (new, in the reset bypass) and 98
and 99, which the power intent checks catch only outside the check's
flattened model (design review, section 3). Every mutant drawn in the
rebuilt kernel server was caught.

5 Release runs and CI
=====================

The partition's ``signoff run signoff/hge_part.toml --release`` ran on the
second attempt's clone and build, whose partition equals this run's, and
gave:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 11 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hge_part: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The top's ``signoff run signoff/hge_top.toml --release`` on this run's clone
and build (its own ``--out``) took 60 min and gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2802 s
   PASS  drc          3 of 3 items passed, 3340 s
   PASS  faults       4 of 4 items passed, 179 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hge_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The sign-off command's release bars are therefore met at both levels, but
the project's own skew step is not, so release 1.3 is not declared.

CI (``.ci/run`` with an empty ``HOME``) passed its 18 steps on commit
d097392 in 1,975 s.

6 Not checked
=============

The partition's ``--release`` run read the second attempt's build, not this
run's, whose partition is the same. The skew miss was traced to the spread of the upper row register's
flops; the tree's own stages were not measured. No flow setting was tried
beyond those of run record kernel-1.
