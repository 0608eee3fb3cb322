=========================
Chachalaca-HGE interface
=========================

1 Design
========

Chachalaca-HGE receives point sources sorted by 64 x 64 tile on a 64-bit
AXI4-Stream, turns each tile into the phase of its central 48 x 48 samples and
sends the phases out on a 32-bit AXI4-Stream. Both streams run on ``clk``
(1.4 GHz). Kernels, transfer tables and the frame registers are reached through
a 32-bit APB port on ``pclk`` (100 MHz), which is asynchronous to ``clk``. Inside,
four identical partitions (``hge_part``, instances ``u_part0`` to ``u_part3``)
each process whole tiles, and tile n of the input goes to partition n mod 4.
This document gives what is seen at the ports of ``hge_top`` and of
``hge_part``. The arithmetic that produces the phases is given in the
Chachalaca-HGE specification, section 4.

All signals are active high except ``rst_n`` and ``presetn``. Every functional
output of ``hge_top`` and ``hge_part`` is driven by a register. A stream transfer
(a beat) takes place at a rising edge of ``clk`` at which ``tvalid`` and
``tready`` are both high.

2 Top-level ports
=================

``hge_top`` has the following ports and no parameters.

===================  =====  =====  =====  ==============================================
Port                 Dir    Width  Clock  Function
===================  =====  =====  =====  ==============================================
``clk``              in     1             Main clock, 1.4 GHz
``rst_n``            in     1      async  Main reset, active low
``pclk``             in     1             APB clock, 100 MHz
``presetn``          in     1      async  APB reset, active low
``s_axis_tdata``     in     64     clk    Point record (section 3)
``s_axis_tvalid``    in     1      clk    Record valid
``s_axis_tready``    out    1      clk    Record accepted
``m_axis_tdata``     out    32     clk    Four phases (section 4)
``m_axis_tvalid``    out    1      clk    Beat valid
``m_axis_tlast``     out    1      clk    Last beat of a tile
``m_axis_tready``    in     1      clk    Beat accepted
``apb_paddr``        in     16     pclk   Byte address, bits 1:0 ignored
``apb_psel``         in     1      pclk   Select
``apb_penable``      in     1      pclk   Access phase
``apb_pwrite``       in     1      pclk   Write
``apb_pwdata``       in     32     pclk   Write data
``apb_prdata``       out    32     pclk   Read data
``apb_pready``       out    1      pclk   Transfer complete
``apb_pslverr``      out    1      pclk   Transfer error, valid with ``apb_pready``
``scan_en``          in     1             Scan shift enable
``test_mode``        in     1             Test mode (section 9)
``scan_in``          in     36            Scan chain inputs
``scan_out``         out    36            Scan chain outputs
===================  =====  =====  =====  ==============================================

3 Point stream
==============

3.1 Record format
-----------------

Each beat on ``s_axis`` carries one point record, laid out as follows.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
6:0        ``x``       Column position, at tile coordinate x - 16
13:7       ``y``       Row position, at tile coordinate y - 16
19:14      ``bin``     Depth bin, selects the kernel (0 to 63)
27:20      ``amp``     Amplitude, unsigned (0 to 255)
28         ``eot``     End of tile, the record is the tile's last
63:29      reserved    Sent as zero
=========  ==========  ==================================================

A position p stands for tile coordinate p - 16, so a point can lie from -16 to
111 on either axis and still reach the tile's central region, which spans tile
coordinates 8 to 55. The kernel of a point covers tile coordinates X - 16 to
X + 15 and Y - 16 to Y + 15 around its tile coordinate (X, Y), and taps that fall
outside 0 to 63 are dropped. The front end sends a point to every tile whose
central region its kernel reaches.

Every record is a point, the ``eot`` record included, and a record with ``amp``
equal to 0 adds nothing. Many full-scale points close together saturate
low-frequency bins of the forward transforms (Chachalaca-HGE specification,
section 4.3), and the phases are then those of the saturated arithmetic. A tile
ends with its ``eot`` record, and the next record starts the next tile. A tile
with no points is sent as one record with ``amp`` 0 and ``eot`` 1 (section
4.3).

A record with any reserved bit set is used as if those bits were zero, and it
sets the sticky ``RECORD_ERROR`` flag (section 5.3).

3.2 Handshake
-------------

``s_axis_tready`` is a register. It is high only while all of the following
hold:

* ``CTRL.RUN`` is 1,
* the top and every partition are out of reset, and every partition shows
  ``st_ready``,
* the source FIFO of the partition that receives the current tile has room.

The source must hold ``s_axis_tdata`` stable while ``s_axis_tvalid`` is high and
``s_axis_tready`` is low. When ``RUN`` is cleared in the middle of a tile,
``s_axis_tready`` drops, the records already accepted are processed, and the
tile completes only after ``RUN`` is set again and its remaining records have
been sent. ``TILES_IN`` counts every accepted record with ``eot`` set.

4 Phase stream
==============

4.1 Beat format
---------------

Each beat on ``m_axis`` carries four 8-bit phases of one output row, with the
lowest x first, as follows.

===========  ==============================================
Bits         Content
===========  ==============================================
7:0          Phase of sample x = 8 + 4b (lowest x)
15:8         Phase of sample x = 9 + 4b
23:16        Phase of sample x = 10 + 4b
31:24        Phase of sample x = 11 + 4b (highest x)
===========  ==============================================

Here b (0 to 11) is the beat's index within its row. A phase is the angle of
the sample in units of 2 pi / 256 (0 to 255). The exact computation is given
in the Chachalaca-HGE specification, section 4.5, and a zero sample gives
phase 0.

4.2 Order
---------

A tile leaves as 48 rows (tile y = 8 to 55, lowest first) of 12 beats each, 576
beats in all, and ``m_axis_tlast`` is high on beat 576 only. Tiles leave in the
order in which their ``eot`` records were accepted, one tile's beats complete
before the next tile's begin, and consecutive tiles may follow with no idle
cycle between them. ``m_axis_tvalid`` is a register. Once a beat is offered it
stays on the port, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until it
is accepted. ``TILES_OUT`` counts the accepted beats with ``m_axis_tlast`` set.

4.3 Empty tile
--------------

A tile made of one record with ``amp`` 0 and ``eot`` 1 runs the full pass on a
buffer of zeros and gives 576 beats of zero (phase 0 in every byte), with
``m_axis_tlast`` on the last. It takes the same time as any other tile's pass.

4.4 Sink rate
-------------

While a beat is offered, the display pipeline must hold ``m_axis_tready`` low
for at most 4 consecutive cycles. With such a sink the throughput in the
Chachalaca-HGE specification, section 11, holds. A sink that holds
``m_axis_tready`` low for longer slows the partitions' final passes and so the
whole engine, but no beat is lost, duplicated or reordered.

5 APB port
==========

5.1 Transfers
-------------

The port is an APB slave with wait states and error response (``pready`` and
``pslverr``). A transfer starts with a setup cycle (``psel`` high, ``penable``
low), followed by access cycles (``psel`` and ``penable`` high) until the cycle in
which ``pready`` is high. ``pslverr`` is valid only in that cycle, and
``prdata`` is valid there for a read that completes without error. ``prdata``
is 0 for a write and for any access with ``pslverr``. Outside ``presetn``,
``prdata`` changes only in a cycle in which ``pready`` is high, and otherwise
holds the value of the last completed access.

Every access is carried out on the ``clk`` side through a request and
acknowledge handshake (Chachalaca-HGE specification, section 6.3), so even a
register read has wait states. A write normally completes in its fourth or
fifth access cycle, and a read by its eighth. A transfer-table write made
within about 140 ``clk`` cycles after ``rst_n`` is released waits until every
partition has cleared its tile buffer. No access takes more than 32 access
cycles while neither reset is asserted.

5.2 Address map
---------------

The byte address space is divided as follows.

=================  ==================================================
Address            Content
=================  ==================================================
0x0000 to 0x7FFF   Kernel store, 8,192 words (1,024 rows of 8 words)
0x8000 to 0x8FFF   Transfer table, 1,024 words, write only
0x9000 to 0xEFFF   Unmapped
0xF000 to 0xF010   Frame registers (section 5.3)
0xF014 to 0xFFFF   Unmapped
=================  ==================================================

Row r of the kernel store holds quadrant row dy of depth bin b, with
r = b * 16 + dy. Word w (0 to 7) of row r is at byte address (r * 8 + w) * 4 and
holds tap 2w in bits 15:0 and tap 2w + 1 in bits 31:16. Each tap is an 8-bit
signed I in its low byte and an 8-bit signed Q in its high byte.

Entry n of the transfer table is at byte address 0x8000 + 4n and holds the
factor H with its I part in bits 15:0 and its Q part in bits 31:16, each a
signed Q2.14 value (16384 stands for 1.0). Entry n serves the frequency bins
with n = ky' * 32 + kx', where kx' = min(kx, 64 - kx) and ky' = min(ky, 64 - ky).
A write is sent to all four partitions' tables.

5.3 Frame registers
-------------------

The frame registers are listed below. They are on the ``clk`` side and are
reset by ``rst_n`` only, so ``presetn`` alone leaves them unchanged. Bits not
listed read as 0 and ignore writes.

===========  =======  ========  ======  ======  ====================================================
Register     Address  Bits      Access  Reset   Function
===========  =======  ========  ======  ======  ====================================================
CTRL         0xF000   0         RW      0       ``RUN``, enables the point stream
STATUS       0xF004   0         RO      1       ``IDLE``, see below
\                     1         RO      0       ``RUN``, copy of ``CTRL.RUN``
\                     7:4       RO      0       ``BUSY``, bit 4 + p is ``st_busy`` of partition p
\                     8         RO      0       ``RECORD_ERROR``, sticky, set by a record with a reserved bit set
TILES_IN     0xF008   31:0      RO      0       Count of accepted ``eot`` records, wraps at 2^32
TILES_OUT    0xF00C   31:0      RO      0       Count of accepted ``m_axis_tlast`` beats, wraps at 2^32
ERROR_CLEAR  0xF010   8         WO      \-      Writing 1 clears ``RECORD_ERROR``, writing 0 has no effect
===========  =======  ========  ======  ======  ====================================================

``IDLE`` is 1 when ``RUN`` is 0 and no tile is anywhere in the engine, which
means that every source FIFO is empty, no record is on its way to a partition,
no partition is busy, the output buffer is empty and no tile has been started
at the input without its ``eot`` record. "Stopped and idle" below means
``IDLE`` = 1. It is evaluated on the ``clk`` side when the access is carried
out there.

5.4 Responses
-------------

The response of each access is given in the following table. An access that
completes with ``pslverr`` has no effect, except a write held through
``presetn`` (section 8.5).

+--------------------------+------------------------+------------------------------------------+
| Access                   | Condition              | Response                                 |
+==========================+========================+==========================================+
| Kernel store read        | Stopped and idle       | OKAY with the word                       |
+--------------------------+------------------------+------------------------------------------+
| Kernel store write       | Stopped and idle       | OKAY, the row is read, the word replaced |
|                          |                        | and the row written                      |
+--------------------------+------------------------+------------------------------------------+
| Kernel store read or     | Not stopped and idle   | ``pslverr``, no effect                   |
| write                    |                        |                                          |
+--------------------------+------------------------+------------------------------------------+
| Transfer table write     | Stopped and idle       | OKAY, written to all four partitions     |
+--------------------------+------------------------+------------------------------------------+
| Transfer table write     | Not stopped and idle   | ``pslverr``, no effect                   |
+--------------------------+------------------------+------------------------------------------+
| Transfer table read      | Any                    | ``pslverr``                              |
+--------------------------+------------------------+------------------------------------------+
| CTRL read or write       | Any                    | OKAY                                     |
+--------------------------+------------------------+------------------------------------------+
| STATUS, TILES_IN or      | Any                    | OKAY                                     |
| TILES_OUT read           |                        |                                          |
+--------------------------+------------------------+------------------------------------------+
| STATUS, TILES_IN or      | Any                    | ``pslverr``, no effect                   |
| TILES_OUT write          |                        |                                          |
+--------------------------+------------------------+------------------------------------------+
| ERROR_CLEAR write        | Any                    | OKAY                                     |
+--------------------------+------------------------+------------------------------------------+
| ERROR_CLEAR read         | Any                    | ``pslverr``                              |
+--------------------------+------------------------+------------------------------------------+
| Unmapped address         | Any                    | ``pslverr``, no effect                   |
+--------------------------+------------------------+------------------------------------------+
| Any                      | ``clk`` side in reset  | ``pslverr``, no effect (section 8)       |
+--------------------------+------------------------+------------------------------------------+

A kernel word write replaces exactly the addressed 32 bits. The other seven
words of its row keep their values, and the row is written back before
``pready`` rises, so a read of any word of the row that follows returns the
new contents.

6 Partition ports
=================

6.1 Port list
-------------

``hge_part`` has the following ports, all on its spine edge. Every input is
captured in a register at the partition's edge, and every output comes from a
register there. The top drives and captures each port through its own
registers as well. The parameter ``LANES`` (legal values 4, 8 and 16, default
16) is not overridden at the top.

================  ====  =====  ======================================================
Port              Dir   Width  Function
================  ====  =====  ======================================================
``clk``           in    1      Clock from the H-tree tap
``rst_n``         in    1      Synchronous reset, active low, from the top's reset pipeline
``pt_req``        out   1      Pulse, requests one point record
``pt_valid``      in    1      Pulse, ``pt_data`` holds the next record of this partition
``pt_data``       in    29     Record bits 28:0
``kr_req``        out   1      Pulse, requests kernel row {``kr_bin``, ``kr_row``}
``kr_bin``        out   6      Depth bin
``kr_row``        out   4      Quadrant row dy
``kr_valid``      in    1      Pulse, ``kr_data`` holds the row of the oldest open request
``kr_data``       in    256    Tap t in bits 16t + 15 to 16t, I in the low byte, Q in the high byte
``cfg_valid``     in    1      Pulse, write ``cfg_data`` to table entry ``cfg_addr``
``cfg_addr``      in    10     Table index n = ky' * 32 + kx'
``cfg_data``      in    32     {HQ, HI}
``smp_credit``    in    1      Pulse, one more output sample may be sent
``smp_valid``     out   1      Pulse, ``smp_data`` is the next output sample
``smp_data``      out   32     {Q, I}, 16 bits each, signed
``smp_last``      out   1      With the tile's 2,304th sample
``st_ready``      out   1      Out of reset and tile buffer cleared
``st_busy``       out   1      A tile is in the partition
``st_done``       out   1      Pulse, the tile's last sample has been sent
``scan_en``       in    1      Scan shift enable
``test_mode``     in    1      Test mode
``scan_in``       in    8      Scan chain inputs
``scan_out``      out   8      Scan chain outputs
================  ====  =====  ======================================================

A pulse is high for one cycle per event and may be high in consecutive cycles.

6.2 Point records
-----------------

The partition holds up to four records in its prefetch buffer. It pulses
``pt_req`` only while the records it holds plus its unanswered requests are
fewer than four. A record leaves the buffer, and is no longer counted, when the
point before it has requested its last kernel row. The top answers every
request with exactly one ``pt_valid``, in request order, at least 2 cycles
after the request and with no upper bound, once the partition's source FIFO has
a record. The partition takes every ``pt_valid``. The records arrive in input
order, and those of tile n + 4 follow the ``eot`` record of tile n directly.

6.3 Kernel rows
---------------

The partition pulses ``kr_req`` at most once every max(4, 64 / ``LANES``)
cycles, with ``kr_bin`` and ``kr_row`` valid in the same cycle, and never has more
than two requests open. The top holds at most one pending request for each
partition and serves it in the partition's slot, which is every cycle in which
the top's cycle counter modulo 4 equals the partition number. ``kr_valid`` is
high at the partition's input pins exactly 3 cycles after the slot, so the
latency from ``kr_req`` at the partition's pins to ``kr_valid`` at its pins is 5
to 8 cycles. Rows return in request order, one for each request. The partition
never refuses a row, and it is designed to work with any latency from 5 to 12
cycles. At 16 lanes the partition takes a row every 4 cycles only while rows
return within 6 cycles, which the slot gives once the requests follow every 4
cycles.

6.4 Configuration
-----------------

The top pulses ``cfg_valid`` at most once a cycle, only while the partition
shows ``st_ready`` high and ``st_busy`` low, and only for a transfer-table write
accepted on the APB port. The partition takes a write made in any cycle in
which it shows ``st_busy`` low at its pins and drops a write made while
``st_busy`` is high. All four partitions receive the write in the same
cycle. The entry is written before the partition's next tile reads the table.

6.5 Output samples
------------------

The top pulses ``smp_credit`` once for each free slot in its output buffer. It
gives credits only to the partition whose tile is next in output order, and no
more than 192 of them are outstanding, counted as credits sent less samples
received. The partition sends ``smp_valid`` only while it holds a credit
(credits received less samples sent is at least one), and never loses a
sample.

The samples of a tile come in raster order, y = 8 to 55 outer and x = 8 to 55
inner, 2,304 in all, with ``smp_last`` on the last. The partition starts an
output row of its final pass only when it holds at least 48 credits that no
row already started has claimed. With enough credits, a row gives 48 samples in
consecutive cycles followed by 16 idle cycles.

6.6 Status
----------

``st_ready`` is low in reset and rises when the partition has left reset and
cleared its tile buffer (128 cycles), after which it stays high. ``st_busy``
rises at most 4 cycles after the ``pt_valid`` that carries the first record of
a tile, and falls in the cycle after ``smp_last`` of that tile, unless
``pt_valid`` brought a record of the next tile before the cycle of
``smp_last``. ``st_done`` is high for one cycle, the cycle after ``smp_last``.
All three are registers, and all cycles here are counted at the partition's
pins.

7 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is as given in
the following table.

+--------------------------------+--------------------------------------------------------------+
| Case                           | Outcome                                                      |
+================================+==============================================================+
| Two points add to one sample   | Summed in arrival order, each addition saturated, whether or |
|                                | not the two sums meet inside the bank's read-modify-write    |
|                                | loop                                                         |
+--------------------------------+--------------------------------------------------------------+
| Taps of one point              | Never meet on one sample                                     |
+--------------------------------+--------------------------------------------------------------+
| Kernel or table access while   | ``pslverr``, no effect, and the engine is not disturbed      |
| the engine is not stopped and  |                                                              |
| idle                           |                                                              |
+--------------------------------+--------------------------------------------------------------+
| Kernel word write              | Read-modify-write of its row. The other seven words keep     |
|                                | their values, and the row is written before ``pready``       |
+--------------------------------+--------------------------------------------------------------+
| ``RECORD_ERROR`` set and       | The flag stays set                                           |
| cleared in the same ``clk``    |                                                              |
| cycle                          |                                                              |
+--------------------------------+--------------------------------------------------------------+
| Counter read while it counts   | Returns a value that the counter held during the access      |
+--------------------------------+--------------------------------------------------------------+
| ``CTRL.RUN`` cleared while a   | A beat accepted at an edge stays accepted, and               |
| record is offered              | ``s_axis_tready`` is low from a later edge on                |
+--------------------------------+--------------------------------------------------------------+
| Kernel requests of several     | Each partition is served only in its own slot, so there is   |
| partitions                     | no contention                                                |
+--------------------------------+--------------------------------------------------------------+
| Output samples of several      | Only the partition whose tile is next in order gets credits, |
| partitions                     | so tiles never interleave on ``m_axis``                      |
+--------------------------------+--------------------------------------------------------------+
| Reset against a transfer       | Section 8                                                    |
+--------------------------------+--------------------------------------------------------------+

8 Resets
========

8.1 Reset rules
---------------

``rst_n`` resets the ``clk`` side (the engine, the frame registers and the
``clk`` half of the APB crossing). ``presetn`` resets the ``pclk`` half of the APB
crossing. Neither resets the contents of the kernel store or the transfer
tables. Both pins are asynchronous, and each is synchronized into its own
clock domain for assertion as well as release, so every flop enters and leaves
reset at a clock edge. Each must be held low for at least 4 ``pclk`` periods
(40 ns), which the Chachalaca-HGE specification, section 6.2, derives. The
two resets may be asserted and released in any order and at any time.

8.2 rst_n alone
---------------

``s_axis_tready`` and ``m_axis_tvalid`` are low from the fourth rising edge of
``clk`` after ``rst_n`` falls at the latest, and the logic behind them enters
reset at that edge or later. A beat accepted on either stream before that edge
belongs to a tile that the reset abandons. The output stream may stop in the
middle of a tile without ``m_axis_tlast``, and the sink must discard such a
partial tile. After ``rst_n`` rises, ``s_axis_tready`` stays low until every
partition shows ``st_ready`` and ``RUN`` has been set, and ``m_axis_tvalid`` stays
low until a new tile is finished. The partitions enter and leave reset a
fixed number of edges after the top, and the top drives no record, row,
configuration or credit into a partition before it shows ``st_ready``.

The ``clk`` side's reset state is synchronized into ``pclk``. An APB access
that the ``clk`` side has not carried out before its reset completes with
``pslverr`` and is never carried out later. An access that the ``clk`` side
carried out before its reset completes without ``pslverr`` and keeps its
effect, so the response of a write always tells whether it was taken. To make
this hold, the APB side waits up to 4 ``pclk`` cycles after it sees the ``clk``
side in reset for an acknowledge that may still be crossing. A write completes
without ``pslverr`` at the first ``pclk`` edge that sees the acknowledge, and a
read, or a write whose acknowledge does not come, completes with ``pslverr`` 4
``pclk`` cycles after the APB side saw the reset. A read has no effect, and
it completes without ``pslverr`` only when its data is known to be valid: a
read that the APB side sees the ``clk`` side in reset for, before its
acknowledge or in the 3 ``pclk`` cycles after it, completes with ``pslverr``
even if the ``clk`` side carried it out, because the reset of the crossing may
have cleared the read data before the APB side sampled it. The outcome depends on
the cycle of the transfer in which ``rst_n`` falls, as given in the following
table.

+--------------------------------+--------------------------------+--------------------------------+
| ``rst_n`` falls                | ``pready`` and ``pslverr``     | Effect                         |
+================================+================================+================================+
| Early enough that the APB side | Both high in the first access  | None                           |
| sees the ``clk`` side in reset | cycle                          |                                |
| by the end of the setup cycle  |                                |                                |
| (3 or more ``pclk`` cycles     |                                |                                |
| before it)                     |                                |                                |
+--------------------------------+--------------------------------+--------------------------------+
| Later, before the ``clk`` side | ``pready`` high at most 10     | None                           |
| has carried out the access     | ``pclk`` cycles after ``rst_n``|                                |
|                                | falls, with ``pslverr`` high   |                                |
+--------------------------------+--------------------------------+--------------------------------+
| After the ``clk`` side has     | For a write, ``pready`` high   | Taken. A kernel or table write |
| carried out the access and     | at the first ``pclk`` edge     | stays written (a kernel row    |
| before ``pready``              | that sees the acknowledge,     | whole, never in part). A       |
|                                | with ``pslverr`` low (unless   | register write is then         |
|                                | refused). For a read, as the   | overridden by the register's   |
|                                | rule above states              | reset value                    |
+--------------------------------+--------------------------------+--------------------------------+
| In the cycle of ``pready`` or  | The access completed normally  | Taken, then reset as above     |
| later                          |                                |                                |
+--------------------------------+--------------------------------+--------------------------------+

The ``clk`` side carries out an access at one ``clk`` edge, a few ``clk`` cycles
after the request rises at the end of the setup cycle. A kernel or table
write that the ``clk`` side would carry out in the last two cycles before the
core enters reset is held back, so it is not taken and ends with ``pslverr``.

8.3 presetn alone
-----------------

``presetn`` alone has no effect on either stream, on the engine or on the
frame registers. While the APB side is in reset, ``pready`` and ``pslverr`` are
low and ``psel`` is ignored. The APB side enters reset between the second and
the fourth rising edge of ``pclk`` after ``presetn`` falls, and the outcome of a
transfer depends on that moment, as given in the following table.

+--------------------------------+--------------------------------+--------------------------------+
| APB side enters reset          | ``pready`` and ``pslverr``     | Effect                         |
+================================+================================+================================+
| At or before the edge that     | Low, the transfer is abandoned | None                           |
| ends the setup cycle           |                                |                                |
+--------------------------------+--------------------------------+--------------------------------+
| After that edge and before     | Low, the transfer is abandoned | Taken, because the ``clk``     |
| ``pready``                     |                                | side completes a request once  |
|                                |                                | it has been raised             |
+--------------------------------+--------------------------------+--------------------------------+
| After ``pready``               | The access completed normally  | Taken                          |
+--------------------------------+--------------------------------+--------------------------------+

8.4 Both resets
---------------

When both resets are asserted together or overlap, the streams behave as in
section 8.2 and the APB port as in section 8.3. An access takes effect only if
the ``clk`` side carried it out before entering its own reset, and the master
sees no response once the APB side is in reset. If the APB side sees the
``clk`` side in reset before its own reset takes effect, it completes the
access as section 8.2 gives.

8.5 First access after a reset
------------------------------

An access whose setup cycle comes after the APB side has seen the end of a
reset is accepted normally. The master sees the following in the first cycles
after a reset ends:

* After ``rst_n``, the end of the ``clk`` side's reset reaches the APB side at
  most 5 ``pclk`` cycles after ``rst_n`` rises. An access whose setup cycle comes
  before that completes with ``pslverr`` in its first access cycle and has no
  effect. A later access completes normally, and a transfer-table write among
  them waits for ``st_ready`` as stated in section 5.1.
* After ``presetn``, ``pready`` stays low until the APB side has left reset (at
  most 4 ``pclk`` cycles after ``presetn`` rises) and the acknowledge of any
  request raised before the reset has returned low. An access that is still
  held in its access cycles is then carried out as a new access and completes
  normally, so the master sees only extra wait states.
* After both, the two rules apply together, so a write held through both
  resets can end with ``pslverr`` although the ``clk`` side carried it out
  before its reset.

On the streams, the first cycle after ``rst_n`` rises accepts no record, because
``s_axis_tready`` is low and ``RUN`` is 0.

9 Scan and test modes
=====================

The design has a functional mode and a scan shift mode. In scan shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 200 MHz. The
following table gives the scan chains.

==============  ===================================================  ========
Chains          Ports                                                Clock
==============  ===================================================  ========
Partition p     ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``           ``clk``
Top, 3 chains   ``scan_in[34:32]``, ``scan_out[34:32]``               ``clk``
Top, 1 chain    ``scan_in[35]``, ``scan_out[35]``                     ``pclk``
==============  ===================================================  ========

No chain mixes clock domains. The chains are stitched after placement, so in
the RTL every ``scan_out`` bit is tied low and the partitions' chains are brought
straight out to the top ports. ``scan_en`` drives the test enable of every clock
gate. ``test_mode`` bypasses the reset synchronizers, so that ``rst_n`` and
``presetn`` drive their domains' resets directly. In functional mode
``scan_en`` and ``test_mode`` must be 0.
