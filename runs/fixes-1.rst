=====================================================================
fixes-1: two port-contract faults, their tests, and the top's reroute
=====================================================================

Two faults of the released RTL were mended in commit a801cd2, each with a
test that fails on the design as it stood and passes after the mend. The new
top netlist then moved the top's placement enough that the grt stage's
global route after repair left one gcell edge a track over derated capacity,
which the stage refuses. This record gives the tests' results and the
diagnosis of that edge. The whole ``make signoff`` of the result is run
release-9.

1 Table write next to a tile's first record
===========================================

The partition qualified a transfer-table write with ``st_busy`` of the cycle
after the one in which ``cfg_valid`` stood at its pins, so a write one cycle
after a tile's first record, or in the one cycle in which ``st_busy`` falls
between two tiles, was dropped (Chachalaca-HGE interface, sections 6.4 and
6.6). The input registers now also hold the ``st_busy`` that stood at the pins
with ``cfg_valid``.

The partition bench's test ``table_write_edges`` writes an entry in every
cycle in which ``st_busy`` is low at the pins, in three cases: an idle
partition with writes in the cycle of the first record and the next, a
next-tile record in the cycle of ``smp_last`` (one low cycle), and one a
cycle later (two low cycles). Each write turns a factor by a quarter turn, so
a dropped write changes every sample, and all 2,304 samples of each tile are
compared with the reference model.

=====================================  ===================================
Design                                 ``table_write_edges``
=====================================  ===================================
Before the mend                        BENCH FAIL, first at tile 0 sample
                                       (8, 8): got 01bdfe36, model
                                       01c1fe36; each case alone fails
                                       (2,176, 2,294 and 2,304 samples)
After the mend                         BENCH PASS, 48,631 cycles
=====================================  ===================================

2 Acknowledge in the APB grace wait
===================================

The APB side's grace wait looked at the acknowledge synchronizer only in its
last cycle. An acknowledge raised at the ``clk`` edge that takes the ``clk``
side into reset can reach ``pclk`` one edge after the reset state (a
metastable first flop, or a ``pclk`` edge between the two wires' arrivals),
and the crossing reset clears it about three ``pclk`` cycles later, so such a
write ended with ``pslverr`` although it was taken (Chachalaca-HGE
specification, section 6.3, stage D). A write now ends OKAY at the first edge
of the wait that sees the acknowledge. The read check (``P_CHECK``) already
keeps a reset state seen in any of its cycles, and the other waits look in
every cycle.

Zero-delay simulation changes both synchronizers at the same edge, so the
test ``apb_grace`` runs in a second bench of the top in which a crossing
model (``tb/crossing_delay.sv``) holds the acknowledge synchronizer's first
flop at its old value for that one edge. The test steps ``rst_n`` in ``clk``
periods through a kernel word write (114 steps), and each step must end with
``pready`` and with ``pslverr`` low exactly when the word reads back written.
It fails if no step produces the late acknowledge. The mutation check's
flattened model has no module to bind the crossing model to, so there the
same sweep runs without the late acknowledge.

=====================================  ===================================
Design                                 ``apb_grace +acknowledge_late``
=====================================  ===================================
Before the mend                        BENCH FAIL: step 35, ``pready`` 9
                                       edges after setup with ``pslverr``,
                                       write taken
After the mend                         BENCH PASS: step 35, ``pready`` 6
                                       edges after setup, OKAY, write taken
=====================================  ===================================

3 One gcell edge over at the grt stage
======================================

With the new netlists the top's grt stage stopped: its global route after
timing repair left one gcell edge at x 195.5, y 119.1 um in the kernel
channel a track over derated capacity (28 on 27). The route before repair had
two, in the same place ("tightest area (196.1, 114.0) (198.4, 116.3) um:
103%"). The nets over the edge are the kernel's rebuffered nets, from
buffers at x 196 to 198 um and y 89 to 115 um to sinks in both macro rows.
Cell density there is low (15% of the channel's area in 2 um bins), so the
edge is crowded by wires that pass, not by the cells beside it.

======================================================  =================
Trial (grt stage on the mended top's clock tree         Edges over after
database, unless said)                                  repair
======================================================  =================
Flow as it stood (timing-driven, early end of rounds)   1
Padding for every cell in the channel, grt stage only   3
Same, every stage from placement on                     14
50 congestion rounds, no early end                      1
Route after repair without timing weights               0
======================================================  =================

Padding the repair and clock buffers as the kernel's own cells are padded
pushed cells out of the full channel rows and made it worse. More congestion
rounds left the same edge. Without timing weights the router spread the
rebuffered nets and left no edge over, with the busiest channel row at 78.8%.
The grt stage's route after repair now runs so (commit bd424b8). Its routes
serve that stage's parasitics estimate only, because the route stage routes
again timing-driven. On the rebuilt top the route stage left no edge over, 0
router violations and 0 unrouted nets, and the final stage read setup
+41.0 ps at SS and hold +7.0 ps at FF on the top's own corners. On the
partition of section 4 the top's flow passed again (final stage setup
+11.3 ps, hold +8.4 ps), and the project's flat timing on those layouts, with
its own extraction, gave setup +22.98 ps at SS and hold +10.97 ps at FF.

4 The partition's outline
=========================

By the synthesis log, the mended partition synthesizes to 47,035 cells and
12,893.5 um2 against 46,170 cells and 12,821.7 um2 before the mend (the same
script and tool version, one register more in the RTL). The floorplan stage sized the
core from that area at 62%, so the die grew to 150.228 x 160.110 um
(24,053 um2), and the partition's sign-off run failed its goal of the frozen
outline (23,927 um2). The die is now the frozen 149.688 x 159.840 um, and the
stage fails when the netlist's estimated utilization at the tree stage
leaves 62% by more than 2 points (62.3% now). On that outline the partition's
sign-off run passed every check but the record, whose setup slack moved from
+53.3 ps (release-8) to +23.0 ps and wire length from 342,390 to 351,070 um.
The renewed record of run release-9 takes the new figures. The partition's
cell power fell from 33.768 to 33.461 mW, and the top's IR load file was
regenerated from that run.

==================================  ============  ============
Partition figure                    release-8     this change
==================================  ============  ============
Synthesized cells (sign-off)        46,150        47,015
Die area (um2)                      23,926        23,926
Setup slack at SS (ps)              +53.3         +23.0
Hold slack at FF (ps)               +15.8         +15.6
Power, TT workload (mW)             191.7         191.4
==================================  ============  ============
