===============================
Chachalaca-HGE design review
===============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it,
in ordinary operation, in limits, errors and mode changes, and against its
budgets. Each fault that could be shown with a failing case was fixed in the
plan, or kept with a written reason. Cases R1 to R14 come from that review.
Cases L1 to L9 were found after it, by a second reading of the plan and while
the specification and the design were written, and are treated the same way. The last
column names the testbench test (in ``tb_part`` or ``tb_top``) or the run that
covers each case. Every named testbench test has run and passes against the
reference model; the runs of the last column are recorded in runs/ as they
come, and a case whose run has not been made has no result yet.

The findings and their fixes are given in the following table.

+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| Case | Failing case                         | Severity | Fix, or reason for none              | Covered by                 |
+======+======================================+==========+======================================+============================+
| R1   | The final pass was not written back  | High     | The final pass writes zero behind    | tb_part ``back_to_back``,  |
|      | and ``rst_n`` keeps memory contents, |          | each read and clears rows 0 to 7 and | ``reset_mid_splat``        |
|      | so tile 4 of ``u_part0`` was         |          | 56 to 63 with idle write ports.      |                            |
|      | splatted onto the inverse column     |          | After ``rst_n`` a partition clears   |                            |
|      | result of tile 0, and the first tile |          | its 16 x 128 words before its first  |                            |
|      | after a reset onto whatever the      |          | record request.                      |                            |
|      | banks held.                          |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R2   | With mirrors at -dx and -dy, tap dx  | High     | Mirrored taps land at x - 1 - dx and | tb_part ``splat_single``,  |
|      | = 0 landed on column x twice, so a   |          | y - 1 - dy, so the kernel covers x - | ``splat_corners``          |
|      | point at (32, 32) got tap (0, 0)     |          | 16 to x + 15 and every tap lands     |                            |
|      | four times, doubled centre lines and |          | once.                                |                            |
|      | no tap at x - 16.                    |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R3   | Tiles step by 48 and the crop keeps  | High     | Positions are 7-bit fields offset by | tb_part                    |
|      | columns 8 to 55, so a point at tile  |          | 16 (tile coordinates -16 to 111),    | ``splat_window_edges``     |
|      | coordinate -1 reaches crop columns 8 |          | and the front end sends a point to   |                            |
|      | to 14 but had no code in a 6-bit     |          | every tile whose central region its  |                            |
|      | field, leaving seams at every tile   |          | kernel reaches.                      |                            |
|      | edge.                                |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R4   | The column pass started when the     | High     | A transposing pass starts when the   | tb_part ``workload``,      |
|      | first sample it reads was written,   |          | last sample of its first line has    | tb_top ``workload``        |
|      | but it read (0, 63) at cycle 4,159   |          | been written, (0, 63) before the     | (``tile_interval_cycles``  |
|      | while that sample was written at     |          | column pass and (63, 8) before the   | at most 8,454 at 270       |
|      | 4,172. The gaps and drain also cost  |          | final pass. The column passes run    | points)                    |
|      | about 371 cycles, an engine interval |          | back to back, the final pass         |                            |
|      | of 8,509 against 8,454.              |          | transforms rows 8 to 55 only, and    |                            |
|      |                                      |          | the next splat starts after the      |                            |
|      |                                      |          | final pass's last read.              |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R5   | Each axis has 33 frequency           | Medium   | Bins with kx = 32 or ky = 32 are     | tb_part ``nyquist``        |
|      | magnitudes but the table holds 32,   |          | multiplied by zero, and the others   |                            |
|      | so bin (32, 5) took the factor of    |          | are indexed by min(k, 64 - k).       |                            |
|      | (0, 5).                              |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R6   | A write to 0xF000 caught by          | High     | The ``clk`` side's reset state is    | tb_top ``apb_reset_sweep`` |
|      | ``rst_n`` held ``pready`` low for    |          | synchronized into ``pclk``, an       |                            |
|      | the whole reset and then completed   |          | access during or caught by it        |                            |
|      | OKAY and took effect after it. A     |          | completes with ``pslverr``, the      |                            |
|      | short ``rst_n`` could fall between   |          | ``clk`` side acts only on a request  |                            |
|      | two ``pclk`` edges and never be      |          | seen after its reset, and ``rst_n``  |                            |
|      | seen.                                |          | lasts at least 4 ``pclk`` periods.   |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R7   | Once a request had crossed into      | Medium   | A request already raised completes   | tb_top ``presetn_sweep``   |
|      | ``clk`` (about 2.9 ns), the write    |          | on the ``clk`` side, and after       |                            |
|      | ran there even when ``presetn`` came |          | ``presetn`` the APB side raises no   |                            |
|      | before the acknowledge, so           |          | new request until the synchronized   |                            |
|      | ``presetn`` could not abandon a      |          | acknowledge is low. The outcome for  |                            |
|      | transfer without effect.             |          | each cycle is specified.             |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R8   | A broadcast transfer-table write     | Medium   | Transfer-table writes, like kernel   | tb_top                     |
|      | during a forward column pass         |          | writes, are taken only while the     | ``table_write_running``    |
|      | displaced a multiplier read or was   |          | engine is stopped and idle, and      |                            |
|      | lost while APB returned OKAY.        |          | otherwise complete with ``pslverr``  |                            |
|      |                                      |          | and no effect.                       |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R9   | A clock gate closed during reset     | Medium   | The enable of every clock gate is    | tb_part                    |
|      | (the FFT during a splat) kept its    |          | forced on while its domain's reset   | ``reset_mid_splat``        |
|      | flops' old state, unknown at         |          | is asserted.                         |                            |
|      | power-up, because every flop resets  |          |                                      |                            |
|      | synchronously.                       |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R10  | ``s_axis_tready`` and                | Medium   | Both ports are registers that drop   | tb_top ``reset_streams``   |
|      | ``m_axis_tvalid`` stayed high for    |          | in the first cycle in which the top  |                            |
|      | the depth of the reset pipeline      |          | sees its reset, and the top drives   |                            |
|      | after ``rst_n`` fell, and the        |          | nothing into a partition until it    |                            |
|      | partitions leave reset two edges     |          | shows ``st_ready``.                  |                            |
|      | after the top.                       |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R11  | Every SRAM input needs 50 ps of hold | High     | Each SRAM clock pin comes from the   | clock tree hold-buffer     |
|      | and a partition has about 2,470. A   |          | branch of its driving registers and  | area (runs/), under 7%     |
|      | flop at FF gives about 37 ps, so     |          | arrives about 40 ps before them. The |                            |
|      | each input needed about two buffers, |          | hold buffer area of each level is    |                            |
|      | and 8 to 10% of cell area with the   |          | measured after the first clock tree. |                            |
|      | SRAM clock 30 ps late.               |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R12  | Sign-off allows 1.5 times the locked | Medium   | Not changed. The figure stays a      | first synthesis cell count |
|      | ``cells`` figure, so 210,000         |          | ceiling at twice the estimate,       | (runs/)                    |
|      | synthesized cells would pass for     |          | because synthesis settings alone     |                            |
|      | ``hge_part``, beyond the 110,000     |          | move the count by half. ``LANES`` is |                            |
|      | that sign-off can run on the         |          | chosen so that no level exceeds      |                            |
|      | machine.                             |          | about 110,000 synthesized cells.     |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R13  | At 8 lanes a point costs 128 cycles  | Medium   | The throughput figures hold for 16   | first synthesis cell count |
|      | and a tile holds at most about 135   |          | lanes and are derived again if       | (runs/)                    |
|      | points, so 270 points and 8,454      |          | ``LANES`` changes.                   |                            |
|      | cycles could never be met below 16   |          |                                      |                            |
|      | lanes.                               |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| R14  | Testing the partition in place puts  | Medium   | ``hge_part`` has its own testbench   | signoff bench at both      |
|      | four copies of its netlist (about    |          | at its ports with models of the      | levels                     |
|      | 280,000 cells) into every gate-level |          | kernel server and the output         |                            |
|      | run, and loading 8,192 kernel words  |          | credits, and the top testbench runs  |                            |
|      | over APB costs hundreds of thousands |          | the partitions as RTL.               |                            |
|      | of cycles.                           |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| L1   | The top-level IR analysis had no     | High     | Each partition loads its power pins  | top-level sign-off IR      |
|      | load for the partitions, so it       |          | in the top-level analysis with its   | drop, ``make               |
|      | measured the top's own cells and     |          | sign-off cell power plus its SRAMs   | partition-ir`` (runs/      |
|      | SRAMs only and could pass with the   |          | at the specified figures (the        | route-5)                   |
|      | partitions' current missing.         |          | specification's power section), and  |                            |
|      |                                      |          | the top's M7 straps stand at half    |                            |
|      |                                      |          | pitch over the partitions.           |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| L2   | A display sink at the modulator's    | High     | Interface rule on how long the sink  | tb_top ``workload``,       |
|      | pace (one beat in 14 cycles)         |          | may hold ``m_axis_tready`` low       | ``slow_sink``              |
|      | throttles every final pass to 8,064  |          | (Chachalaca-HGE interface, section   |                            |
|      | cycles, so a partition needs at      |          | 4.4). The sustained workload's sink  |                            |
|      | least 37,632 cycles a tile and the   |          | is ready one cycle in five.          |                            |
|      | engine gives at most about 162       |          |                                      |                            |
|      | fields a second.                     |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| L3   | With asynchronous reset assertion,   | Medium   | Reset assertion is synchronized as   | tb_top ``reset_streams``   |
|      | ``s_axis_tready`` and                |          | well as release, and both ports are  |                            |
|      | ``m_axis_tvalid`` changed between    |          | driven from registers.               |                            |
|      | clock edges, so a live handshake     |          |                                      |                            |
|      | could be seen differently by the     |          |                                      |                            |
|      | engine and its neighbour at the      |          |                                      |                            |
|      | neighbour's clock edge.              |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| L4   | Writing one 32-bit word into a       | High     | The ``clk`` side reads the row,      | tb_top ``kernel_word_rmw`` |
|      | 256-bit row without reading the row  |          | replaces the word and writes the row |                            |
|      | first corrupted the other seven      |          | back before ``pready``.              |                            |
|      | words, and a write acknowledged      |          |                                      |                            |
|      | before the row was stored could be   |          |                                      |                            |
|      | lost.                                |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| L5   | With at most 64 output credits a     | High     | The top allows 192 credits and       | tb_part ``workload``,      |
|      | partition could keep only one final- |          | buffers 64 beats, and a row claims   | tb_top ``workload``        |
|      | pass row in the 130-cycle FFT, so a  |          | its 48 credits when it starts, so    |                            |
|      | row took about 196 cycles and the    |          | four rows can be in flight.          |                            |
|      | final pass about 9,300 instead of    |          |                                      |                            |
|      | 3,072.                               |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| L6   | The CORDIC iterations alone give     | Low      | Zero input gives phase 0 as a stated | tb_part ``back_to_back``,  |
|      | phase 71 for the sample 0 + j0,      |          | special case, in the design and the  | tb_top                     |
|      | while an empty tile must give phase  |          | model.                               | ``table_write_running``    |
|      | 0.                                   |          |                                      | (empty tiles)              |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| L7   | The final pass, which reads row 8    | High     | The final pass waits for the write   | tb_part ``back_to_back``,  |
|      | first, could start once sample (0,   |          | of (63, 8).                          | ``workload``               |
|      | 63) of the inverse column pass was   |          |                                      |                            |
|      | written and read stale samples of    |          |                                      |                            |
|      | columns not yet written.             |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| L8   | A request toggle reset by            | Medium   | The crossing is a four-phase         | tb_top ``presetn_sweep``   |
|      | ``presetn`` looked like a new        |          | handshake, and the ``clk`` side arms |                            |
|      | request to the ``clk`` side, which   |          | itself by seeing the request low.    |                            |
|      | would carry out an access twice.     |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| L9   | A record on its way to a partition   | Medium   | Records in flight count as busy, and | tb_top                     |
|      | before ``st_busy`` rose let ``IDLE`` |          | ``IDLE`` also needs equal tile       | ``table_write_running``    |
|      | read high, so a kernel write could   |          | counts in and out.                   |                            |
|      | reach the store while a tile was     |          |                                      |                            |
|      | starting.                            |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+

2 Test plan: resets
===================

The reset cases are tested in the top-level testbench ``tb_top``, each inside
one of its runs. Every run starts from a random state
(``+verilator+rand+reset+2``), and every reset pulse lasts the minimum of 4
``pclk`` periods, which is 40 ns at 100 MHz and 80 ns where the testbench runs
``pclk`` at 50 MHz. A step sweep repeats one kernel access with the reset
falling one ``clk`` period (0.714 ns) later at each step, from the ``pclk``
edge before the setup edge to two ``pclk`` cycles after the normal completion,
so it reaches every cycle of the request and acknowledge handshake on both
sides. After each step the word is read back, and the response is checked
against the effect as the Chachalaca-HGE interface, section 8, gives it. A
write must complete with ``pslverr`` exactly when it was not taken, and a
write let through by one step must be taken at every later step.

The cases and their results in the sign-off bench are given in the following
table. The test is named by its run (``+test=``) and the part of that run.

+----+---------------------------+---------------------------------------------------------+--------+
| No | Case                      | Test                                                    | Result |
+====+===========================+=========================================================+========+
| 1  | ``rst_n`` alone in        | ``reset_streams``: ``rst_n`` while records and beats    | pass   |
|    | mid-traffic               | move, and again in the middle of a final pass. No beat  |        |
|    |                           | moves from the fourth ``clk`` edge, the partial tile is |        |
|    |                           | dropped, and the tiles after the restart match the      |        |
|    |                           | model                                                   |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 2  | ``presetn`` alone in      | ``presetn_sweep``: ``presetn`` while a tile streams,    | pass   |
|    | mid-traffic               | which then completes unchanged with ``RUN`` kept, and   |        |
|    |                           | ``presetn`` in every cycle of APB transfers (case 11)   |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 3  | Access in the first cycle | ``apb_reset_sweep +access=write``, first-write sweep: a | pass   |
|    | after ``rst_n`` ends      | kernel write with its setup cycle 0 to 7 ``pclk``       |        |
|    |                           | cycles after the rise, at two phases (2 of 16 refused). |        |
|    |                           | The read back after every ``rst_n`` step of case 10     |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 4  | Access in the first cycle | ``presetn_sweep``: a ``CTRL`` read right after each of  | pass   |
|    | after ``presetn`` ends    | 12 pulses, and a kernel read after each of the 270      |        |
|    |                           | steps of case 11, each of which must complete OKAY. A   |        |
|    |                           | write held off by the reset starts after it and is      |        |
|    |                           | taken                                                   |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 5  | ``rst_n`` alone at its    | Every ``rst_n`` pulse of ``apb_reset_sweep``,           | pass   |
|    | minimum length            | ``reset_streams`` and ``frame_registers`` (40 ns, and   |        |
|    |                           | 80 ns at 50 MHz)                                        |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 6  | ``presetn`` alone at its  | Every ``presetn`` pulse of ``presetn_sweep`` (40 ns)    | pass   |
|    | minimum length            |                                                         |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 7  | Both at their minimum     | Power-up of every run except ``reset_streams`` and      | pass   |
|    | length together           | ``presetn_sweep``, both low for 40 ns and released      |        |
|    |                           | together. ``apb_reset_sweep +access=write``: both       |        |
|    |                           | together in the first access cycle of a kernel write,   |        |
|    |                           | and stepped through a kernel write (114 steps)          |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 8  | ``rst_n`` from a random   | ``reset_streams`` power-up: ``presetn`` released at     | pass   |
|    | start state               | 40 ns, ``rst_n`` held to 240 ns. A kernel write and a   |        |
|    |                           | ``CTRL`` read end with ``pslverr``, the write has no    |        |
|    |                           | effect, and the first read after ``rst_n`` completes    |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 9  | ``presetn`` from a random | ``presetn_sweep`` power-up: ``rst_n`` released at       | pass   |
|    | start state               | 40 ns, ``presetn`` held to 240 ns. A ``CTRL`` write     |        |
|    |                           | held for 10 ``pclk`` cycles sees ``pready`` and         |        |
|    |                           | ``pslverr`` low and has no effect, ``s_axis_tready``    |        |
|    |                           | stays low, and the first access after ``presetn``       |        |
|    |                           | completes                                               |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 10 | ``rst_n`` in each cycle   | ``apb_reset_sweep``, both runs: ``rst_n`` in each       | pass   |
|    | of a transfer between the | ``pclk`` cycle from 4 before the setup edge to 1 after  |        |
|    | clocks                    | completion at three phases (the write's first access    |        |
|    |                           | cycle in 0.25 ns steps), and step sweeps over a kernel  |        |
|    |                           | write (114 steps) and read (156 steps). With ``pclk`` at|        |
|    |                           | 50 MHz, a step sweep over the cycles in which the write |        |
|    |                           | is carried out (58 steps)                               |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 11 | ``presetn`` in each cycle | ``presetn_sweep``: ``presetn`` in each ``pclk`` cycle   | pass   |
|    | of a transfer between the | of a ``CTRL`` write, and step sweeps over a kernel      |        |
|    | clocks                    | write (114 steps), which the ``clk`` side takes before  |        |
|    |                           | it carries it out, and a kernel read (156 steps)        |        |
+----+---------------------------+---------------------------------------------------------+--------+
| 12 | Both in each cycle of a   | ``apb_reset_sweep +access=write``: both resets stepped  | pass   |
|    | transfer between the      | through a kernel write (114 steps)                      |        |
|    | clocks                    |                                                         |        |
+----+---------------------------+---------------------------------------------------------+--------+

The 50 MHz part runs ``pclk`` below its 100 MHz rating. There the acknowledge
of a write carried out just before ``rst_n`` must be held for more than one
``pclk`` period to be seen, which at 100 MHz a hold of 15 ``clk`` cycles would
already give. Case 9 shows the APB side's behaviour in reset only for an
access that the master holds, because the testbench's master, like the rest
of the bus, drops a transfer when it sees ``presetn`` low.

3 Surviving mutants of the top level
====================================

The sign-off mutation check of ``hge_top`` left seven mutants that no test
caught and that its own proof did not decide, and release 1.3 added mutant 20
in the reset bypass. Two are now caught by the reset
tests of section 2. Three are shown by a proof to change no port of
``hge_top``, and two remain survivors. The proofs are k-induction on a miter of
the original module and a mutated copy that a script makes from the RTL at
each run, with SBY and ``smtbmc z3``, from a start of zeros. They run as the
make target ``mutant-proofs-top`` (``formal/top.mk``), which fails unless every
proof ends in PASS. The outcome for each mutant is given in the following
table, with the numbers that the check gives.

+-----+--------------------------------+-------------------------------------------------------------+
| No  | Mutant                         | Outcome                                                     |
+=====+================================+=============================================================+
| 2   | ``hge_apb.sv`` line 117,       | Proven, ``apb_m2`` (under 1 s). The bit is forced only in   |
|     | ``hold_addr[8]`` forced to 1   | ``P_IDLE`` without ``psel``, when the request has been low  |
|     | while idle without ``psel``    | since before the last ``pclk`` edge, and the next setup     |
|     |                                | cycle loads it again before any request. The proof assumes  |
|     |                                | that ``clk`` rises at least 3 times in a ``pclk`` period    |
|     |                                | and never with ``pclk``. With both clocks free the mutant   |
|     |                                | changes ``cmd_addr``, so no clock-free proof exists         |
+-----+--------------------------------+-------------------------------------------------------------+
| 12  | ``hge_cordic.sv`` line 116,    | Proven, ``cordic_m12`` (12 s). ``x_down`` is selected only  |
|     | bit 17 of ``y[7]`` forced to 1 | while ``y[7]`` is negative, and y stays within -32768 to    |
|     | in ``x_down``                  | 32768 at every stage, so the bit is then already 1          |
+-----+--------------------------------+-------------------------------------------------------------+
| 27  | ``hge_rst.sv`` line 66, bit 27 | Caught by ``apb_reset_sweep +access=write``, step sweep     |
|     | of the ``cross_delay`` load    | with ``pclk`` at 50 MHz: the crossing is cleared 28 cycles  |
|     | value inverted                 | early, the acknowledge of a kernel write taken just before  |
|     |                                | ``rst_n`` is lost, and the write ends with ``pslverr``      |
+-----+--------------------------------+-------------------------------------------------------------+
| 95  | ``hge_rst.sv`` line 65,        | Caught by the same step sweep, the crossing being cleared   |
|     | ``cross_delay[24]`` stuck at 0 | 25 cycles early                                             |
+-----+--------------------------------+-------------------------------------------------------------+
| 20  | ``rst_bypass.sv`` line 17,     | Survives. Only the bypass of core region 1 is changed, and  |
|     | ``test_mode`` stuck at 0 at    | only in test mode: with ``test_mode`` at 1 it then passes   |
|     | the inverter of                | ``rst_n`` or the reset stage, so a reset applied in test    |
|     | ``g_core_bypass[1]``           | mode while the stage is high is lost there. Functional mode |
|     |                                | is unchanged, every bench run is in functional mode and the |
|     |                                | scan shift simulation holds ``rst_n`` high, so no run of    |
|     |                                | the project reaches it                                      |
+-----+--------------------------------+-------------------------------------------------------------+
| 98  | ``part_bank.sv`` line 178,     | Survives in the sign-off check. The bank then reads its     |
|     | ``pass_read`` stuck at 1 in    | macro in every cycle, which no port shows. The power intent |
|     | ``u_part0`` bank 7             | checks (``tb/power_checks.sv``, run as a second bench of    |
|     |                                | each level) catch it in RTL simulation: ``make              |
|     |                                | power-mutants`` runs the mutation in a copy of the RTL, and |
|     |                                | the workload fails with "macro read enable high with no     |
|     |                                | product and no pass read". The sign-off mutation check      |
|     |                                | simulates a flattened model of ``hge_top`` in which the     |
|     |                                | partition's modules no longer exist, so the checks, which   |
|     |                                | are bound into those modules, do not run there              |
+-----+--------------------------------+-------------------------------------------------------------+
| 99  | ``hge_part.sv`` line 121, the  | Survives in the sign-off check, as 98. The pass clock of    |
|     | ``u_cg_pass`` enable of        | ``u_part2`` then runs during a splat, which no port shows;  |
|     | ``u_part2`` held on            | the power intent checks catch it in ``make power-mutants``  |
|     |                                | ("pass clock running during a splat with no pass sample in  |
|     |                                | flight") but cannot attach to the flattened model           |
+-----+--------------------------------+-------------------------------------------------------------+
| 100 | ``hge_cordic.sv`` line 123,    | Proven, ``out_m100`` (283 s), on ``hge_out``. The stale     |
|     | reset of ``y[10]`` lost        | ``y[10]`` reaches only stages without a valid sample, and   |
|     |                                | the packing takes a phase only with its valid               |
+-----+--------------------------------+-------------------------------------------------------------+

4 Surviving mutants of the partition
====================================

The sign-off mutation check of ``hge_part`` draws four mutants that survived
its earlier runs. Two are caught by the partition testbench as it stands, one
is shown by a proof to change no port, and one survives. The proofs run as
the make target ``mutant-proofs-part`` (``formal/part.mk``, described in
``formal/part_mutants/README.rst``), with SBY on the unmodified RTL, and the
target fails unless every task ends in PASS. The outcome for each mutant is
given in the following table.

+-----+--------------------------------+-------------------------------------------------------------+
| No  | Mutant                         | Outcome                                                     |
+=====+================================+=============================================================+
| 19  | ``cg_icg.sv`` line 12, test    | Proven. The splat clock then runs freely in functional mode |
|     | enable of ``u_cg_splat``       | and clocks only the lanes and the crossbar. Five tasks show |
|     | inverted                       | that these give the same results with the clock gated or    |
|     |                                | free (k-induction and, for the point unit, PDR; 1 min 54 s  |
|     |                                | in all). Two links, the crossbar's bank requests and the    |
|     |                                | bank's use of a word only with its valid, are argued from   |
|     |                                | the RTL in the proofs' README, not proven                   |
+-----+--------------------------------+-------------------------------------------------------------+
| 20  | ``part_pass.sv`` line 410,     | Caught by ``splat_single`` and ``splat_window_edges``: the  |
|     | first-row test of the clear    | clear is repeated and the next tile's first kernel request  |
|     | request inverted               | comes about 68 cycles late. The check rests on the          |
|     |                                | testbench's FFT latency constant (130 cycles)               |
+-----+--------------------------------+-------------------------------------------------------------+
| 91  | ``part_fft_octant.sv`` line    | Caught by ``reset_mid_pass`` (seed 6), whose second reset   |
|     | 187, reset of ``valid_pipe``   | lasts 4 cycles while the FFT streams: a stale valid then    |
|     | lost                           | shifts every later sample. That reset is shorter than the   |
|     |                                | specification's 40 ns minimum; a reset of 5 cycles or more  |
|     |                                | flushes the pipeline, so for a legal reset the mutant       |
|     |                                | changes no port and it counts as a survivor of legal use    |
+-----+--------------------------------+-------------------------------------------------------------+
| 110 | ``part_tf.sv`` line 277, the   | Survives. ``tf_busy`` only keeps the pass clock on, and the |
|     | first four terms of the        | state in which the lost terms matter (a sample in the first |
|     | multiplier's busy flag held    | four multiply stages with the last one empty and the pass   |
|     | at 0                           | idle) cannot arise, because a line's 64 samples enter back  |
|     |                                | to back and the line count holds the clock on. A proof      |
|     |                                | did not close: k-induction at depth 40 passed its base case |
|     |                                | in 12 minutes and its step was open after 20, and PDR was   |
|     |                                | open after 10, since the FFT delays samples by about 130    |
|     |                                | cycles                                                      |
+-----+--------------------------------+-------------------------------------------------------------+

Across both levels, 110 of the partition and 20, 98 and 99 of the top
survive in the sign-off mutation check, and 91 is caught only by a reset
below the specified minimum. Release 1.3 drew mutant 20 in the new reset
bypass. The mutants drawn in the rebuilt kernel server (hge_kernel.sv) were
all caught.

5 Kernel server data flow by macro row
======================================

The kernel server's data flow was rebuilt for release 1.3 (section 3.2.1 of
the specification), and the change's plan was reviewed in the same way as the
first plan: by a reviewer with no part in it, given only the specification
and the plan, who worked concrete cases through it cycle by cycle and kept a
small cycle model of the old and the new structure (200 random runs of 4,000
cycles, with every partition reading every macro row and 37 or more kernel
accesses a run, matched the old structure on ``kr_valid``, ``kr_data``, the
read-back word, the macro writes and the store contents). The findings and
their fixes are given in the following table.

+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| Case | Failing case                         | Severity | Fix, or reason for none              | Covered by                 |
+======+======================================+==========+======================================+============================+
| K1   | The plan loaded both row registers   | Medium   | The RTL loads a row register only in | ``make kernel-equiv``,     |
|      | "on every APB access" without tying  |          | the cycle after a macro read         | ``tb_top``                 |
|      | the load to the read. A write to     |          | (``read_valid``), as release 1.2's   | ``kernel_word_rmw``        |
|      | word 3 of row 0x105 with the gate    |          | shared register did, and the         |                            |
|      | enabled in every access state loads  |          | specification says so                |                            |
|      | the default macro's data in A_WAIT   |          |                                      |                            |
|      | and writes it back, losing the other |          |                                      |                            |
|      | seven words                          |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| K2   | The plan's crossing count left out   | Low      | The select copies stand in each      | Run record kernel-1        |
|      | the upper row's gate enable, the     |          | macro row with its command copy, and |                            |
|      | port gates' enables and the select   |          | the specification counts the command,|                            |
|      | copies (641 to 675 wires, not 636),  |          | enables and selects at the gap       |                            |
|      | and named a row inside the lower     |          |                                      |                            |
|      | macro row as the gap                 |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| K3   | The plan left the specification's    | Low      | Sections 3.2, 3.2.1 and 7 describe   | This document set          |
|      | shared row register, its 4:1 select  |          | the row register of each macro row,  |                            |
|      | and its crossing count in place      |          | its selects and the new counts, with |                            |
|      |                                      |          | the cycle-1 path through the two     |                            |
|      |                                      |          | selects and the wire from the far    |                            |
|      |                                      |          | macro row                            |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+

The reviewer found no fault in the following cases, which are covered as
given in the following table.

==========================================  ================================================  =========================================
Case                                        What was worked through                           Covered by
==========================================  ================================================  =========================================
Slot timing                                 The four partitions back to back, each reading    ``make kernel-equiv``; ``tb_top``
                                            a macro of the other row; requests 0 to 3         workload and ``tb_part`` with the
                                            cycles ahead of the slot and pending requests;    kernel server model
                                            ``kr_valid`` at the pins in cycle 3 and the row
                                            in the lanes within 6 cycles
Kernel writes through APB during reads      Accesses run only while the engine is stopped     ``make kernel-equiv``, ``make
                                            and idle; read-modify-write of a row in each      kernel-write-proof``; ``tb_top``
                                            macro row keeps the other seven words; read-back  ``kernel_word_rmw``
                                            of a word just written
Reset in mid-row                            ``rst_n`` in each cycle of a row's pipeline and   ``make kernel-equiv`` (reset free after
                                            of an access; gates forced on in reset; the       the first cycle); ``tb_top``
                                            write held back by ``reset_ahead_n``              ``apb_reset_sweep``
Scan                                        New gates take ``scan_en`` as test enable; new    Scan shift simulation of ``make
                                            flops are on ``clk`` in the top's ``clk``         signoff``; sign-off ``crossings``
                                            chains; no latch added
Floorplan and crossings                     About 580 wires of the kernel data flow at the    Run record kernel-1 (channel tables of
                                            gap against about 990 derated tracks at 19.5 um   each global route)
==========================================  ================================================  =========================================

6 Spare cells
=============

The spare cell plan of release 1.4 (section 12 of the specification) was
reviewed in the same way, by a reviewer with no part in it, given the
requirements, the plan and the trial layouts of run record spares-1. The
reviewer recomputed the group's area and inputs from the kit's LEF files,
the shares and utilizations from the routed layouts, and worked two fixes
through the nearest groups. The findings and their fixes are given in the
following table.

+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| Case | Failing case                         | Severity | Fix, or reason for none              | Covered by                 |
+======+======================================+==========+======================================+============================+
| S1   | The four groups of the merged frame  | Medium   | The APB bridge has three groups at   | ``make check-spares-top``  |
|      | register and APB block stood at the  |          | its own registers and the frame      | (need, register by         |
|      | centre of both blocks, 60.7 um from  |          | registers two. Each register of both | register); run record      |
|      | ``u_apb.apb_state[0]``, so a fix     |          | is checked for 40 free gates and     | release-8                  |
|      | there found 6 free flops within      |          | 8 free flops within 40 um            |                            |
|      | 40 um, and 103 of the bridge's 213   |          |                                      |                            |
|      | registers had fewer than 8           |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| S2   | The kernel channel's track reserve   | Medium   | Section 12.4 says how a revision     | This document set          |
|      | stays as routing obstructions in the |          | finds and deletes the obstructions,  |                            |
|      | routed database, so a revision's     |          | and that the reserve serves wires    |                            |
|      | router would find the tracks         |          | along the channel                    |                            |
|      | blocked, and M5 and M7 run along the |          |                                      |                            |
|      | channel, not across it               |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| S3   | Every spare gate is of the regular   | Low      | Stated in section 12 as the limit of | Run record spares-1        |
|      | flavour, and a NAND2 and inverter    |          | a fix. SLVT cells in each group were |                            |
|      | take 51.6 ps at SS against 34.9 ps   |          | tried and moved the top's placement  |                            |
|      | in SLVT, so a fix needs about 50 ps  |          | until the kernel channel stood at    |                            |
|      | of slack on its path                 |          | 85.9%, over its limit                |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+
| S4   | The plan's text gave 33 groups for   | Low      | Corrected                            | This document set          |
|      | the top's blocks and reach (32 in    |          |                                      |                            |
|      | the layout), a search of up to 20 um |          |                                      |                            |
|      | (6, 12 and 18 um in the flow) and a  |          |                                      |                            |
|      | legalization move of 9 um (10.1 um   |          |                                      |                            |
|      | seen)                                |          |                                      |                            |
+------+--------------------------------------+----------+--------------------------------------+----------------------------+

The reviewer found no fault in the following cases.

==========================================  ================================================  =========================================
Case                                        What was worked through                           Covered by
==========================================  ================================================  =========================================
Group area, inputs and shares               2.406 um2 and 40 inputs a group from the LEF      ``make check-spares-part``,
                                            sizes and pins; 1.09% and 1.64% of the routed     ``make check-spares-top`` (figures)
                                            cell areas; row utilization with and without
Reach                                       Worst register 28.9 um (partition) and 27.1 um    ``make check-spares-part``,
                                            (top) from a free spare flop                      ``make check-spares-top``
Holding                                     Every input, the flops' clock, data, scan input   ``make check-spares-part``,
                                            and scan enable included, on a tie of its own     ``make check-spares-top``,
                                            group with 20 loads; places and cells unchanged   ``make check-spares-fault``
                                            from the spare stage; none in a timing report
A fix in the pass sequencer                 A qualifier and a reset-and-enable select on      Section 12.3 and 12.4
                                            ``u_pass.in_pass`` from group 2, 1.9 um away;
                                            the spare flop on the clock leaf, scan enable
                                            and the chain by metal; wires on M1 to M4
A fix in the APB bridge                     The same fix, in the first trial layout, from a   Section 12.3 and 12.4
                                            group 7.2 um away, on the ``pclk`` chain
Fill                                        Decaps of 5,013 and 6,908 um2 placed after        Sign-off ``drc``, ``routing`` and
                                            routing, with no signal wire on M1                ``lvs`` of release-8
==========================================  ================================================  =========================================
