===========================================================
release-7: make signoff with the kernel row gates copied
===========================================================

Release-7 is ``make signoff SIGNOFF_FLAGS=--record THREADS=4
RUN_NAME=release-7`` on a fresh clone of commit 4760fc7 with ``build/`` a
link to an empty folder. It carries the changes of run record clock-2 (the
kernel row gates copied for each group of their registers, the gates fed
from their nearest taps and the H-tree's nets routed first on M7) on the RTL
of release-6. It is the run of release 1.3.

1 Verdict
=========

The run took 1 h 54 min (6,837 s), and its largest single process held
8.8 GB. A CI run went alongside for half an hour. Every step passed:

.. code-block:: text

   signoff: PASS synth (31 s)
   signoff: PASS equiv (20 s)
   signoff: PASS layout (275 s)
   signoff: PASS handoff (487 s)
   signoff: PASS bumps (0 s)
   signoff: PASS signoff-part (1421 s)
   signoff: PASS partition-load (0 s)
   signoff: PASS signoff-top (3599 s)
   signoff: PASS floorplan (16 s)
   signoff: PASS scan (7 s)
   signoff: PASS xcheck (0 s)
   signoff: PASS proofs-part (89 s)
   signoff: PASS proofs-top (207 s)
   signoff: PASS kernel-proofs (407 s)
   signoff: PASS kernel-proof-faults (20 s)
   signoff: PASS power-mutants (22 s)
   signoff: PASS flat-timing (27 s)
   signoff: PASS clock-targets (23 s)
   signoff: PASS htree (22 s)
   signoff: PASS partition-ir (34 s)
   signoff: PASS partition-ir-bad-load (42 s)
   signoff: PASS port-budgets (36 s)
   signoff: PASS views-timing (51 s)
   signoff: PASS figures (1 s)
   signoff: PASS layout-reports (0 s)
   signoff: SIGNED OFF, 25 passed

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS hge_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hge_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The lock check was not applicable because the clone stands outside the
folder that holds the locked limits; ``signoff lock`` in the working
checkout gives LOCK PASS. The top's final DEF equals by checksum that of the
last run of record clock-2. The partition's DEF, netlist, LEF and timing
views equal release-6's; its GDS differs only in the date fields of its
records.

The clock targets now pass:

.. code-block:: text

   PASS insertion delay        slow max 486.2 ps (limit 640) at u_kernel.access_data[4]$_SDFFE_PP0P_/CLK, 46977 sinks
   PASS skew                   slow 83.6 ps (limit 120) from u_part1/u_tf.g_table[0].u_table.u_mem/clk (402.7) to u_kernel.access_data[4]$_SDFFE_PP0P_/CLK (486.2)
   PASS partition taps         slow spread 2.4 ps (limit 15): u_part0 230.9, u_part1 230.4, u_part2 232.8, u_part3 232.7

2 Kernel channel
================

Each table gives rows of the channel's report at a stage, as the flow
writes it (``reports/6_*_channel.rpt``): the nets and wires that cross the
row on M3, M5 and M7 between the two macro columns, the derated vertical
tracks there (reserved tracks included, since they are free) and the use.
The busiest row is marked. In release-5 the channel was 19.5 um wide and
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

In release-7 the channel is 13.5 um wide. The reserve holds 89 tracks, six
fewer than in release-6, because none is taken within 1 um of the H bar.
Every global route ended with no gcell edge over derated capacity. At the
grt stage's last global route:

========  =====  =====  ======  ========  =====
Row y um  Nets   Wires  Tracks  Reserved  Use %
========  =====  =====  ======  ========  =====
79.80       384    384     671        89   57.2
95.19       420    420     671        89   62.6
104.88      467    467     671        89   69.6
112.86      488    488     669        89   72.9
124.83      501    501     671        89   74.6
140.22      498    499     671        89   74.3
155.04      506    506     671        89   75.4
164.73      499    499     671        89   74.3
172.14      525    525     671        89   78.2
185.25      500    501     671        89   74.6
200.07      499    500     670        89   74.6
206.34      538    538     671        89   80.1 *
220.02      481    481     671        89   71.6
234.84      414    414     671        89   61.7
250.23      346    346     671        89   51.5
========  =====  =====  ======  ========  =====

At the route stage's global route, ahead of detailed routing:

========  =====  =====  ======  ========  =====
Row y um  Nets   Wires  Tracks  Reserved  Use %
========  =====  =====  ======  ========  =====
79.80       380    380     671        89   56.6
95.19       413    413     671        89   61.5
104.88      461    461     671        89   68.7
112.86      486    486     669        89   72.6
124.83      494    494     671        89   73.6
140.22      510    510     671        89   76.0
155.04      508    508     671        89   75.7
164.73      503    503     671        89   74.9
172.14      529    529     671        89   78.8
185.25      503    504     671        89   75.1
200.07      498    499     670        89   74.5
206.34      529    530     671        89   78.9 *
220.02      481    481     671        89   71.6
234.84      415    415     671        89   61.8
250.23      342    342     671        89   50.9
========  =====  =====  ======  ========  =====

The ECO stage moved no clock gate, and its incremental global route left
the busiest row at 78.9%. Its first round found setup +22.3 ps and hold
+8.2 ps on its own extraction, so it repaired nothing. The output CORDIC's
gate is fed from its nearest tap by the clock tree stage itself, which is
the case of run record clock-1; this run is therefore also that case's
route.

3 Figures
=========

The run's figures against release-6 and release-5 are given in the
following table.

==============================  ================  ================  ================
Figure                          release-5         release-6         release-7
==============================  ================  ================  ================
Top die area                    130,348 um2       128,372 um2       128,372 um2
Top setup slack, SS             +16.2 ps          +14.9 ps          +25.9 ps
Top hold slack, FF              +9.6 ps           +8.2 ps           +8.0 ps
Partition setup / hold          +19.7 / +16.3 ps  +19.7 / +16.3 ps  +19.7 / +16.3 ps
Flat setup, SS                  +16.2 ps          +14.6 ps          +19.6 ps
Flat hold, FF                   +8.0 ps           +8.6 ps           +10.2 ps
Skew over both levels, SS       86.9 ps           126.4 ps          83.6 ps
Insertion delay, SS             512.6 ps          551.0 ps          486.2 ps
Partition taps, SS              2.2 ps            3.2 ps            2.4 ps
Port-path hold margin, FF       84.1 ps           81.4 ps           77.5 ps
Hold buffers, top / partition   2.7 / 4.7%        2.4 / 4.7%        1.6 / 4.7%
SLVT cells, top / partition     7.4 / 13.7%       11.0 / 13.7%      11.9 / 13.7%
Top synthesized cells           24,517            24,201            24,201
Top cell area                   4,581 um2         4,856 um2         4,830 um2
Top power, TT workload          302.3 mW          301.9 mW          302.2 mW
Top IR drop (sign-off)          1.02%             1.25%             1.25%
Channel's busiest row, route    97.6%             79.2%             78.9%
Gcell edges over capacity       0                 0                 0
==============================  ================  ================  ================

The margins of release-5 that the release is held to are kept: flat setup
gains 3.4 ps, flat hold 2.2 ps, and the partition's hold is unchanged. The
top's hold slack is 0.2 ps below release-6's and 1.6 ps below release-5's.
The worst port path's hold margin at FF falls 6.6 ps against release-5, to
+77.5 ps from ``u_part2/kr_row[0]`` to ``u_kernel.index_in[20]``. Every
clock pair across the boundary moved in this run: the H-tree on M7 reaches
the partition taps 25 ps sooner at SS (230.4 to 232.8 ps against 252.4 to
255.6 ps), and the top's trees were balanced again to the partitions'
sinks. The margin stays near twice the 40 ps that the plan asks of port
paths. The worst top-register-to-partition-register path
is +103.5 ps at SS setup and +96.5 ps at FF hold. The project's own model of
the top grid reads 0.50% VDD and 0.52% VSS at the partitions' pins, with
90% of its spine cells within 0.60 and 0.68 mV of the sign-off command.

The mutation check of the top gives 90%, with the survivors of release-6:
2, 12 and 100 (proven), 20 (reset bypass, test mode only) and 98 and 99,
which the power intent checks catch only outside the check's flattened
model (``make power-mutants``).

4 Release runs and CI
=====================

The partition's ``signoff run signoff/hge_part.toml --release`` and the
top's ``signoff run signoff/hge_top.toml --release`` ran on this run's clone
and build, one after the other, each with its own ``--out``. A first start
of the top's run overlapped the partition's and was stopped within a minute,
before any check had ended; the top's run was started again once the
partition's had ended. The partition's took about 27 min and gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1499 s
         note: survivor 19 (all): rtl/lib/cg_icg.sv:12: u_cg_pass.test_en inverted at pin SE of u_cg_splat.u_icg
         note: survivor 110 (control): rtl/part/part_tf.sv:277: ... in the logic of u_tf.busy
   PASS  faults       2 of 2 items passed, 9 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hge_part: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Both survivors are those of earlier releases, with their reasons in the
design review (19 proven, 110 listed).

The top's took 59 min and gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2777 s
   PASS  drc          3 of 3 items passed, 3382 s
   PASS  faults       4 of 4 items passed, 157 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hge_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Its mutation survivors are 2, 12, 20, 98, 99 and 100, those of section 3.
The sign-off command's release bars are met at both levels and every own
step passed, so release 1.3 is declared from this run.

CI (``.ci/run`` with an empty ``HOME``) passed its 19 steps on commit
a81acc4 in 1,892 s, and again on commit 66a22b8, which declares the
release, in 1,943 s. That commit adds to the run's commit only the
equivalence of the layout netlists (``make equiv-layout``), which compares
each level's last layout netlist with its synthesized netlist register by
register. Compared with the RTL directly, the top's netlist with the gate
copies gave no answer within 7 minutes, which failed the step on commit
4760fc7.

5 Not checked
=============

The layout equivalence step is a CI step and did not run inside this make
signoff run; CI ran it on the netlists of its own layout, made by the same
flow from the same netlists. The sign-off command's own equivalence and RTL
checks passed on this run's routed top.
