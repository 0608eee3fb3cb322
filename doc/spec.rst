=============================
Chachalaca-HGE specification
=============================

1 Design
========

Chachalaca-HGE is the wavefront-recording-plane hologram engine of a
holographic near-eye display processor, and the chip carries two of them, one
for each eye. It receives point sources sorted by 64 x 64 tile, splats a
zone-plate kernel for every point into a tile buffer, propagates the tile with
the angular-spectrum method, and sends the phase of the tile's central 48 x 48
samples to the display pipeline. The engine is implemented in ASAP7 at 1.4 GHz
and holds about 209,000 synthesized cells (about 248,000 once placed, with
the clock trees, buffers and repair) and 88 SRAM macros.

The design has two levels. The top level ``hge_top`` contains the input
distributor, the kernel store, the APB port, the frame registers and the output
path. Four identical hardened partitions ``hge_part`` (``u_part0`` lower left,
``u_part1`` lower right, ``u_part2`` upper left, ``u_part3`` upper right) each
process whole tiles, and tile n of the input goes to partition n mod 4. Tiles
leave in input order. A partition splats every point of its tile and then runs
four FFT passes over its tile buffer in place.

What is seen at the ports and registers is given in the Chachalaca-HGE
interface. This document gives the structure, the arithmetic, the physical
plan and the derivation of the main figures.

2 Units
=======

The top level contains the following units.

+----------------------------+------------------+------------------------------------+------------------------+
| Instance                   | Module           | Function                           | Memories               |
+============================+==================+====================================+========================+
| ``u_src``                  | ``hge_src``      | AXI4-Stream input, record check,   | none                   |
|                            |                  | tile distributor                   |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_fifo0`` to ``u_fifo3`` | ``hge_fifo``     | Source FIFO of one partition, read | 1 x ``fakeram_256x64`` |
|                            |                  | priority, two-entry write staging  | each                   |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_kernel``               | ``hge_kernel``   | Kernel store, round-robin slot,    | 4 x                    |
|                            |                  | row pipeline to the partitions,    | ``fakeram7_256x256``   |
|                            |                  | row read-modify-write for APB      |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_apb``                  | ``hge_apb``      | APB slave on ``pclk`` and the      | none                   |
|                            |                  | request and acknowledge crossing   |                        |
|                            |                  | into ``clk``                       |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_regs``                 | ``hge_regs``     | Frame registers, status, broadcast | none                   |
|                            |                  | of transfer-table writes           |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_out``                  | ``hge_out``,     | In-order collection of tiles,      | none                   |
|                            | ``hge_cordic``   | credits, CORDIC, output buffer,    |                        |
|                            |                  | packing, AXI4-Stream output        |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_rst``                  | ``hge_rst``      | Reset synchronizer and reset       | none                   |
|                            |                  | pipeline of each domain            |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_part0`` to ``u_part3`` | ``hge_part``     | Partition (below)                  | 20 each                |
+----------------------------+------------------+------------------------------------+------------------------+

Each partition contains the following units.

+----------------------------+------------------+------------------------------------+------------------------+
| Instance                   | Module           | Function                           | Memories               |
+============================+==================+====================================+========================+
| ``u_point``                | ``part_point``   | Point prefetch, placement          | none                   |
|                            |                  | sequencer (16 rows times 4         |                        |
|                            |                  | mirrors), kernel requests          |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_lane[LANES]``          | ``part_lane``    | Scale of one kernel tap by the     | none                   |
|                            |                  | amplitude, with rounding           |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_xbar``                 | ``part_xbar``    | Lane-to-bank crossbar and its      | none                   |
|                            |                  | arbitration                        |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_bank0`` to             | ``part_bank``    | Read-modify-write of one bank,     | 1 x                    |
| ``u_bank15``               |                  | forwarding inside the bank loop    | ``fakeregfile_128x64`` |
|                            |                  |                                    | each                   |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_fft``                  | ``part_fft``     | 64-point streaming FFT, forward    | none                   |
|                            |                  | and inverse, one sample a cycle    |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_tf``                   | ``part_tf``      | Transfer-function quadrant table   | 4 x                    |
|                            |                  | and complex multiply               | ``fakeram7_256x32``    |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_pass``                 | ``part_pass``    | Pass sequencer, row and column     | none                   |
|                            |                  | addresses, pass overlap, zero      |                        |
|                            |                  | writes, output credits             |                        |
+----------------------------+------------------+------------------------------------+------------------------+
| ``u_cfg``                  | ``part_cfg``     | Configuration port decode          | none                   |
+----------------------------+------------------+------------------------------------+------------------------+

Every macro sits behind a wrapper module in ``rtl/lib`` (``mem_src_fifo``,
``mem_kernel``, ``mem_tile_bank``, ``mem_tf``), every clock gate behind
``cg_icg`` and every synchronizer behind ``sync_2ff``. The memory instance inside
each wrapper is ``u_mem``. The simulation model of each macro is the project's
own and has the pins of the kit's LEF, because the kit's models are missing or
have other ports.

3 Data flow and pipeline
========================

3.1 Points and placement
------------------------

``u_src`` accepts point records from ``s_axis``, checks the reserved bits and
writes each record into the source FIFO of the partition that owns the current
tile, moving on to the next FIFO after an ``eot`` record. Each FIFO is a
single-port 256 x 64 macro, in which a read has priority over a write and two
staging registers hold writes that lose to a read. The partition's
``u_point`` keeps up to four records in a prefetch buffer and requests more
over ``pt_req``.

A depth bin's kernel is the 16 x 16 quadrant of a 32 x 32 zone plate. One
256-bit row of the kernel store holds one quadrant row dy (taps dx = 0 to 15),
and the row is used four times, once for each mirror placement. For a point at
tile coordinate (X, Y), with X = x - 16 and Y = y - 16, tap (dx, dy) lands at the
positions in the following table.

============  ===================
Mirror m      Position
============  ===================
0             (X + dx, Y + dy)
1             (X - 1 - dx, Y + dy)
2             (X + dx, Y - 1 - dy)
3             (X - 1 - dx, Y - 1 - dy)
============  ===================

The kernel therefore covers X - 16 to X + 15 and Y - 16 to Y + 15, and each of
its 1,024 taps lands once. ``u_point`` walks the rows dy = 0 to 15 in order and,
for each row, the mirrors m = 0 to 3, so a point is 64 placements. One
placement covers 16 consecutive x at one y, so its taps always fall on 16
different banks and no lane is ever held back for a busy bank. At 16 lanes a
placement takes one cycle and a point 64 cycles. At ``LANES`` lanes a placement
takes 16 / ``LANES`` cycles and a point 1,024 / ``LANES``.

Each lane ``u_lane[t]`` scales one tap by the amplitude (section 4.2).
``u_xbar`` sends the product of position px to bank px[3:0], which for a
placement is a rotation of the lanes by the placement's first x, reversed for
the mirrors m = 1 and 3. Taps outside 0 to 63 on either axis are dropped.

3.2 Kernel row pipeline
-----------------------

``u_kernel`` serves one pending request per partition in a fixed round-robin
slot, the cycle in which its cycle counter modulo 4 equals the partition
number. At 16 lanes a partition needs one row every four cycles, which is
exactly one slot. The row takes the following stages from the slot to the
lanes.

+--------+--------------------------------------------------+--------------------------+
| Cycle  | Stage (register loaded at the end of the cycle)  | Place                    |
+========+==================================================+==========================+
| 0      | Slot. The pending request drives the macro       | Spine, kernel channel    |
|        | address and enable, and the macro registers them |                          |
+--------+--------------------------------------------------+--------------------------+
| 1      | SRAM read, column select and row register of the | Spine, kernel channel,   |
|        | slot's macro row (section 3.2.1)                 | beside the macro row     |
+--------+--------------------------------------------------+--------------------------+
| 2      | Top port register of the slot's partition        | Spine, beside the        |
|        |                                                  | partition's pins         |
+--------+--------------------------------------------------+--------------------------+
| 3      | ``kr_valid`` at the partition's pins, partition  | Partition, spine edge    |
|        | port register                                    |                          |
+--------+--------------------------------------------------+--------------------------+
| 4      | Lane row register with the mirror select         | Partition, lane area     |
+--------+--------------------------------------------------+--------------------------+

``kr_valid`` is therefore at the partition's pins in cycle 3, and the row is in
the lanes' row register at the end of cycle 4, five cycles against the limit
of six from the slot. The SRAM's clock-to-output of about 220 ps leaves about
450 ps of the cycle for the two 2:1 selects and the wire from the far macro
row (about 95 um) to the row register.
The latency from ``kr_req`` at the partition's pins to ``kr_valid`` at its pins
is 5 to 8 cycles, since the request waits 0 to 3 cycles for the slot after the
top's input register. The partition sends a request only when it can take the
row, keeps at most two open and works with any latency up to 12 cycles. Row
r = bin * 16 + dy of the store is in macro r[9:8] at address r[7:0]. Macro m
stands in column m[1] (0 west, 1 east) and macro row m[0] (0 lower, 1 upper)
of the kernel block (section 7).

3.2.1 Data flow by macro row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kernel block's lower macro row stands beside the kernel pins of
``u_part0`` and ``u_part1``, its upper row beside those of ``u_part2`` and
``u_part3``. Each macro row has its own copy of the macro command register
(address, the enables of its two macros and the write enable), its own 2:1
column select of its two macros' read data, and its own 256-bit row register
behind its own clock gate. A row register takes the selected data of its own
macro row when the macro read stands there, and the other row's selected data
otherwise. The lower row register is loaded on a read for ``u_part0`` or
``u_part1`` and on every APB access, the upper one on a read for ``u_part2`` or
``u_part3`` and on every APB access, in each case only in the cycle after a
macro read (``read_valid``). The top port register of partition p takes the row
register of its own macro row.

An APB word access reads its row into both row registers. The read-back word
comes from the lower row register. A word write is merged into each row
register with the word and its index, and the lower macros take the lower
merge, the upper macros the upper one, so that only the word, its index and
the command cross between the macro rows. The written row reaches the macro in
the cycle after the write command register is loaded, and its sources hold
their values from that load, so the write data is timed as a two-cycle path
(a proof run by ``make kernel-write-proof`` shows that the row registers, the
word and its index never change in the cycle before a macro write).

The row bits cross the gap between the macro rows as given in the following
table, with the figures of release 1.2 beside them.

+--------------------------------------------+----------------+----------------+
| Signals across the gap between macro rows  | Release 1.2    | Release 1.3    |
+============================================+================+================+
| Read data down to the row register         | 512 (both      | 256 (upper     |
|                                            | upper macros)  | row, selected) |
+--------------------------------------------+----------------+----------------+
| Row up towards the upper partitions        | 256 (shared    | 256 (lower     |
|                                            | row register)  | row, selected) |
+--------------------------------------------+----------------+----------------+
| Write data to the upper macros             | 256            | 35 (word and   |
|                                            |                | index)         |
+--------------------------------------------+----------------+----------------+
| Command, gate enables and selects          | about 15       | about 30 (one  |
|                                            |                | copy a row)    |
+--------------------------------------------+----------------+----------------+
| Total of the kernel data flow              | about 1,040    | about 580      |
+--------------------------------------------+----------------+----------------+

The lower row's selected data feeds the upper row register and the upper
row's feeds the lower one, each over one wire a bit. The layout figures of
these crossings are in section 7.

3.3 Bank loop
-------------

Each bank unit ``u_bank`` owns one 1R1W 128 x 64 macro and adds the products
that reach it by read-modify-write. The loop is three cycles against a limit of
four, as follows.

============  ==============================================================
Cycle         Action
============  ==============================================================
0             Read enable and word address to the macro
1             Read data, add the product to its half with saturation, select
              the forwarded sum if the same sample was written in the two
              cycles before, write data register
2             Masked write of the half
============  ==============================================================

The macro's read, derated by 10% because the kit gives a typical view only,
takes about 240 ps of the 714 ps cycle, so only the adder and the forward
select follow it. A read in the same cycle as a write to the same word returns
the old word, and the forward path covers the two writes still in flight.
Products for one sample are thereby summed in arrival order with no stall.
Within one point no two taps reach the same sample, so sums for one sample
meet in the loop only when consecutive points overlap.

3.4 Tile buffer
---------------

A partition's 16 banks hold the tile's 64 x 64 complex samples, two to a word.
Sample (x, y) is stored at the address given in the following table.

============  =====================  ==========================================
Field         Value                  Note
============  =====================  ==========================================
Bank          x[3:0]                 ``u_bank0`` to ``u_bank15``
Word          {y[5:0], x[5]}         7 bits, 128 words a bank
Half          x[4]                   Half 0 in bits 31:0, half 1 in bits 63:32
============  =====================  ==========================================

A sample word is {Q[15:0], I[15:0]}. Every write uses the macro's bit mask, so
a write changes only its own half. A row (fixed y) visits each bank four times
in 64 cycles, and a column (fixed x) stays in one bank, so both the row and the
column passes make at most one read and one write a bank a cycle.

Every sample of the tile buffer is zero when a splat starts. After ``rst_n`` the
partition writes zero to all 128 words of its 16 banks (128 cycles) before it
shows ``st_ready`` and requests its first record. The final pass writes zero
behind each of its reads and, with write ports that are otherwise idle, clears
the rows 0 to 7 and 56 to 63 that it does not transform.

3.5 Pass order and overlap
--------------------------

When the last sum of the ``eot`` point's splat has been written, ``u_pass`` runs
the four passes in the following order.

+-------+----------------------+------------------+----------------------------+---------+
| Pass  | Lines                | Transform        | Result                     | Cycles  |
+=======+======================+==================+============================+=========+
| 1     | Rows y = 0 to 63,    | Forward          | Written back in place      | 4,096   |
|       | over x               |                  |                            |         |
+-------+----------------------+------------------+----------------------------+---------+
| 2     | Columns kx = 0 to    | Forward, then    | Written back in place      | 4,096   |
|       | 63, over y           | times H(kx, ky)  |                            |         |
+-------+----------------------+------------------+----------------------------+---------+
| 3     | Columns kx = 0 to    | Inverse          | Written back in place      | 4,096   |
|       | 63, over ky          |                  |                            |         |
+-------+----------------------+------------------+----------------------------+---------+
| 4     | Rows y = 8 to 55,    | Inverse          | Samples x = 8 to 55 to the | 3,072   |
|       | over kx              |                  | top, zero written behind   |         |
|       |                      |                  | each read                  |         |
+-------+----------------------+------------------+----------------------------+---------+

Passes stream one sample a cycle into ``u_fft`` and write its output back in
place, in natural order, with no stall. Let L be the FFT latency
(``FFT_LATENCY``, at most 160 cycles, from a line's first input to its first
output) and w the delay from the FFT output to the macro write. A pass that
does not transpose the previous one (the inverse column pass after the forward
column pass) follows it with no gap, because it reads each column 4,096 cycles
after that column was read. A pass that transposes the previous one starts
when the last sample of its own first line has been written, and not earlier.
This gives the following gaps after the previous pass's last read.

============================  ===================  ==================
Transition                    Sample waited for    Gap (cycles)
============================  ===================  ==================
Row pass to column pass       (0, 63)              L + w - 126
Column pass to column pass    none                 0
Column pass to final pass     (63, 8)              L + w - 118
============================  ===================  ==================

A gap that comes out negative is zero, since a pass cannot start before the
previous one has fed its last line. Every other sample of the new pass's lines
is written earlier than it is read,
which follows from comparing the read cycle of (x, y) with its write cycle over
the whole tile. The next tile's splat starts after the final pass's last read
and its zero write, and the FFT drains the final rows while the splat runs.

3.6 Output path
---------------

The final pass sends each sample of columns 8 to 55 to the top on ``smp_data``
in raster order. ``u_out`` passes the samples through the CORDIC
(``hge_cordic``, section 4.5), which is never stalled, packs four phases a beat
into an output buffer of 64 beats (256 phases) and drives ``m_axis``. The top
gives a credit on ``smp_credit`` for each phase slot that is neither filled nor
promised, with at most 192 credits outstanding, and only to the partition whose
tile is next in output order. A
partition that finishes its inverse column pass early waits there for its
turn.

The partition starts a row of its final pass only when it holds 48 credits
that no row already started has claimed, because the FFT cannot stall once a
line has entered it. A row's credits come back within L + d + 56 cycles of the
row's start, where d is the path from the FFT output through both port
registers, the CORDIC, the buffer and the credit's return (about 30 cycles
with a sink that keeps up). While L + d + 56 is at most 256 cycles, no more than
three earlier rows hold credits when a row starts, so 4 x 48 = 192 credits let
a row start every 64 cycles. With L at its limit of 160 this leaves d up to 40
cycles.

4 Arithmetic
============

4.1 Conventions
---------------

The model of the engine is built from this section, and it matches the RTL bit
for bit. Every sample is complex, with a 16-bit signed I and a 16-bit signed Q,
and operations apply to I and Q separately unless a complex product is
written out. sat16(v) clamps v to the range -32768 to 32767, and a >>> n is an
arithmetic right shift, which rounds toward minus infinity. Intermediate values
are exact (wide enough never to overflow) unless a width is given.

4.2 Lane product and splat
--------------------------

Tap t = dx of a kernel row has an 8-bit signed I in row bits 16t + 7 to 16t and
an 8-bit signed Q in bits 16t + 15 to 16t + 8. With the unsigned amplitude amp
(0 to 255), a lane computes the product as follows::

    pI = (tapI * amp + 8) >>> 4
    pQ = (tapQ * amp + 8) >>> 4

Each part lies between -2040 and 2024. The splat adds the product to the
sample at the tap's position (section 3.1) as follows::

    sI = sat16(sI + pI)
    sQ = sat16(sQ + pQ)

The additions to one sample are made in arrival order, which is the order of
the points, then of the rows dy, then of the mirrors m. The order matters
because each addition saturates. Every record is a point, the ``eot`` record
included, and amp = 0 adds zero.

4.3 FFT
-------

``u_fft`` computes a 64-point radix-2 decimation-in-frequency FFT in six
stages s = 0 to 5, with span h = 32 >> s. In each stage, every pair of
elements a = x[j] and b = x[j + h], with j in the lower half of a block of 2h
elements and k = j mod 2h (0 to h - 1), is replaced as follows::

    sum = a + b
    dif = a - b                                  (exact, 17 bits)
    if s is 0, 2 or 4:
        sum = (sum + 1) >>> 1
        dif = (dif + 1) >>> 1
    m   = k << s                                 (0 to 31)
    tr  = (difr * Wr(m) - difi * Wi(m) + 8192) >>> 14
    ti  = (difr * Wi(m) + difi * Wr(m) + 8192) >>> 14
    x[j]     = sat16(sum)
    x[j + h] = (sat16(tr), sat16(ti))

The multiply is made on every difference, the trivial twiddles included, and
for W = 1 and W = -j it is exact. After stage 5 the output is put in natural
order, out[k] = x[bitrev6(k)], where bitrev6 reverses the six bits of k. The
twiddles are Wr(m) = round(cos(2 pi m / 64) * 16384) and, for the forward
transform, Wi(m) = round(-sin(2 pi m / 64) * 16384), rounded half away from
zero. The inverse transform uses Wi(m) with the opposite sign. The values are
given in the following table (forward Wi).

====  =======  =======  ====  =======  =======
m     Wr       Wi       m     Wr       Wi
====  =======  =======  ====  =======  =======
0     16384    0        16    0        -16384
1     16305    -1606    17    -1606    -16305
2     16069    -3196    18    -3196    -16069
3     15679    -4756    19    -4756    -15679
4     15137    -6270    20    -6270    -15137
5     14449    -7723    21    -7723    -14449
6     13623    -9102    22    -9102    -13623
7     12665    -10394   23    -10394   -12665
8     11585    -11585   24    -11585   -11585
9     10394    -12665   25    -12665   -10394
10    9102     -13623   26    -13623   -9102
11    7723     -14449   27    -14449   -7723
12    6270     -15137   28    -15137   -6270
13    4756     -15679   29    -15679   -4756
14    3196     -16069   30    -16069   -3196
15    1606     -16305   31    -16305   -1606
====  =======  =======  ====  =======  =======

The three halvings give both the forward and the inverse transform a gain of
1/8 of the unnormalized DFT, so a forward transform followed by an inverse one
returns its input up to rounding while no stage saturates. ``u_fft`` takes a
line of 64 samples on 64 consecutive cycles, with ``in_inverse`` held for the
line, and gives the 64 outputs on 64 consecutive cycles exactly ``FFT_LATENCY``
cycles after the line's first input. Lines may follow with or without gaps, and
every 16 x 16 multiply has at least two register stages.

4.4 Transfer function
---------------------

The transfer function H(kx, ky) is a Q2.14 complex factor (16384 stands for
1.0) stored as {HQ[15:0], HI[15:0]}. One quadrant of 32 x 32 factors is held,
and it is indexed as follows::

    kx' = min(kx, 64 - kx)          (kx = 0 gives 0)
    ky' = min(ky, 64 - ky)
    n   = ky' * 32 + kx'            (0 to 1023)

Bins with kx = 32 or ky = 32 are multiplied by zero, which is the design's band
limit, because the 33rd frequency magnitude of each axis has no entry. Entry n
is in macro n[9:8] of ``u_tf`` at address n[7:0]. The forward column pass
multiplies each output sample s of column kx, bin ky, as follows::

    yI = sat16((sI * HI - sQ * HQ + 8192) >>> 14)
    yQ = sat16((sI * HQ + sQ * HI + 8192) >>> 14)

4.5 Phase
---------

``hge_cordic`` turns a sample (I, Q) into an 8-bit phase p, the angle of
I + jQ in units of 2 pi / 256. The input 0 + j0 gives phase 0 as a special
case, because the iterations alone would give 71 for it. Any other input is
computed as follows, with x and y 20 bits signed and z 16 bits unsigned, in
units of 2 pi / 65536, wrapping::

    x = I, y = Q, z = 0
    if x < 0: x = -x, y = -y, z = 32768
    for i = 0 to 13:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    p = ((z + 128) >> 8) mod 256

The three assignments of an iteration use the values from before it. The
angles are A[i] = round(atan(2^-i) * 65536 / (2 pi)), which gives the
following values.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
i      0      1      2      3      4      5      6      7      8      9      10     11     12     13
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
A[i]   8192   4836   2555   1297   651    326    163    81     41     20     10     5      3      1
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

4.6 Crop and packing
--------------------

The final pass gives rows y = 8 to 55, and of each row the samples x = 8 to 55
go to the top, 2,304 samples a tile in raster order. Four consecutive phases
form a beat, the lowest x in bits 7:0 and the highest in bits 31:24, so a row
is 12 beats and a tile 576 beats, with ``m_axis_tlast`` on the 576th. An empty
tile (one record with amp 0 and ``eot`` set) keeps a buffer of zeros through
every pass and gives 576 beats of phase 0.

5 Memories
==========

The design uses 88 macros of four kit types, as listed in the following table.
The sizes are those of the kit's LEF.

========================  ============  ====  =========  =====  ==================  ========================
Macro                     Size (um)     Top   Partition  Total  Wrapper             Use
========================  ============  ====  =========  =====  ==================  ========================
``fakeram7_256x256``      33.25 x 84.0  4     0          4      ``mem_kernel``      Kernel store
``fakeram_256x64``        16.72 x 42.0  4     0          4      ``mem_src_fifo``    Source FIFOs
``fakeregfile_128x64``    8.36 x 33.6   0     16         64     ``mem_tile_bank``   Tile buffer banks (1R1W)
``fakeram7_256x32``       8.36 x 42.0   0     4          16     ``mem_tf``          Transfer tables
All                                     8     20         88
========================  ============  ====  =========  =====  ==================  ========================

The wrappers have the following interfaces. Read data is registered in the
macro and is valid in the cycle after the read.

+--------------------+------------------------------------------------------------------+
| Wrapper            | Ports                                                            |
+====================+==================================================================+
| ``mem_tile_bank``  | ``clk``, ``rd_en``, ``rd_addr[6:0]``, ``rd_data[63:0]``,         |
|                    | ``wr_en``, ``wr_addr[6:0]``, ``wr_data[63:0]``,                  |
|                    | ``wr_mask[63:0]``                                                |
+--------------------+------------------------------------------------------------------+
| ``mem_kernel``     | ``clk``, ``en``, ``we``, ``addr[7:0]``, ``wdata[255:0]``,        |
|                    | ``rdata[255:0]``                                                 |
+--------------------+------------------------------------------------------------------+
| ``mem_src_fifo``   | ``clk``, ``en``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,         |
|                    | ``rdata[63:0]``                                                  |
+--------------------+------------------------------------------------------------------+
| ``mem_tf``         | ``clk``, ``en``, ``we``, ``addr[7:0]``, ``wdata[31:0]``,         |
|                    | ``rdata[31:0]``                                                  |
+--------------------+------------------------------------------------------------------+
| ``cg_icg``         | ``clk``, ``en``, ``test_en``, ``gclk``                           |
+--------------------+------------------------------------------------------------------+
| ``sync_2ff``       | Parameter ``RESET_VALUE``, ports ``clk``, ``rst_n``, ``d``,      |
|                    | ``q``. Two flops with a synchronous reset, and ``rst_n`` tied    |
|                    | high where it synchronizes a reset                               |
+--------------------+------------------------------------------------------------------+

In ``mem_tile_bank`` a read and a write of the same word in one cycle return
the old word, and a mask bit of 1 writes its data bit. The single-port
wrappers read when ``en`` is high and ``we`` low and write when both are high,
and their read data holds while ``en`` is low.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The design has two clocks, which are unrelated, as given in the following
table.

========  ======  ==========  =======  ============================================================
Clock     Mode    Frequency   Period   Drives
========  ======  ==========  =======  ============================================================
``clk``   func    1.4 GHz     714 ps   Engine, partitions, both streams, ``clk`` half of the APB crossing
``pclk``  func    100 MHz     10 ns    ``pclk`` half of the APB crossing
both      shift   200 MHz     5 ns     Scan shift
========  ======  ==========  =======  ============================================================

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
The uncertainty is 20 ps for setup and 8 ps for hold. The ``s_axis`` ports have
a budget of 270 ps outside the block, because the front end abuts, the
``m_axis`` ports 360 ps, because the display pipeline sits across the die, and
the APB ports 4.0 ns.

Three signals cross between the clocks, each through a ``sync_2ff``. They are
the APB request and its acknowledge (section 6.3) and the ``clk`` side's reset
state, which is synchronized into ``pclk``. The address, direction and write data of an APB access, and the
response and read data, are held stable while the handshake crosses, so they
need no synchronizer. Each crossing has a ``set_max_delay`` of at most 0.714 ns,
and no multicycle path is used.

6.2 Resets
----------

``rst_n`` resets the ``clk`` domain (the engine, the frame registers and the
``clk`` half of the APB crossing) and ``presetn`` the ``pclk`` half of the
crossing. Neither clears the kernel store or the transfer tables. Every
functional flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each pin goes through a ``sync_2ff`` in its own domain for
assertion as well as release, and the synchronized reset drives a reset
pipeline of at most 8 stages. In the ``clk`` domain the pipeline reaches each
partition through the registered ``rst_n`` port, so the partitions enter and
leave reset two edges after the top.

Assertion is synchronized for three reasons. An asynchronous assertion would
change ``s_axis_tready`` and ``m_axis_tvalid`` between clock edges, while the front
end and the display pipeline sample them at their own edge of ``clk`` with only
270 ps and 360 ps of budget. The two sides of a live handshake could then
disagree about whether a beat moved. With synchronized assertion both ports
stay plain registers and drop at an edge. Synchronous-reset flops also need
the reset as a timed signal. Finally, an APB request, once raised, then stays
up for at least one ``pclk`` period, which is longer than the ``clk`` side needs
to take it, so a request raised before ``presetn`` is always completed.

``rst_n`` alone resets the engine and the frame registers, so tiles in
progress are lost and ``RUN`` returns to 0. ``presetn`` alone resets only the APB
half of the crossing, and the engine, the streams and the frame registers go
on undisturbed. The two resets may overlap and may be released in either
order, and each then acts as it does alone.

``s_axis_tready`` and ``m_axis_tvalid`` drop in the first cycle in which the
top's logic sees its reset, which is the same cycle as or before the logic
behind them enters reset, and they stay low until the top has left reset and
every partition shows ``st_ready``. The top drives no record, kernel row,
configuration write or credit into a partition before that.

Each reset must be held low for at least 4 ``pclk`` periods (40 ns). For
``rst_n`` this length makes the ``clk`` side's reset state stay up for at least
three ``pclk`` edges, so the ``pclk`` synchronizer always sees it and the APB
side never waits for an acknowledge that the reset has cleared. It is also 56
``clk`` cycles, far more than the synchronizer, the pipeline and the two port
registers into the partitions need. For ``presetn`` it gives the ``pclk``
synchronizer at least three edges at low level, so the APB side always enters
reset cleanly. In ``test_mode`` the synchronizers are bypassed and each pin
drives its domain's reset directly, so that the tester controls reset.

6.3 APB crossing
----------------

``u_apb`` carries every access into ``clk`` with a four-phase handshake, as
follows:

1. At the edge that ends the setup cycle the APB side registers the address,
   direction and write data and raises ``req``. If it sees the ``clk`` side in
   reset, it completes the access with ``pslverr`` in the first access cycle
   instead. If the acknowledge of an earlier access is still high, it waits.
2. The ``clk`` side sees ``req`` through ``sync_2ff``, carries out the access at
   one edge (a kernel word write reads the row, replaces the word and writes
   the row in about four cycles), holds its response and read data and raises
   ``ack``.
3. The APB side sees ``ack`` through ``sync_2ff``, completes the access with the
   response and drops ``req``. If it sees the ``clk`` side's reset state before
   ``ack``, it waits up to 4 more ``pclk`` cycles for an ``ack`` still crossing.
   It completes a write OKAY at the first ``pclk`` edge that sees the ``ack``,
   and a read, or a write whose ``ack`` does not come, with ``pslverr`` after
   the 4 cycles.
4. The ``clk`` side sees ``req`` low and drops ``ack``.

The ``clk`` side carries out only a request that it sees rise after it has
left reset, and it arms itself by seeing ``req`` low first. Because the
handshake returns to zero, a reset of either side never creates a spurious
request edge. A transfer-table write waits in step 2 until every partition
shows ``st_ready``. The outcome of each reset in each stage of a transfer is
given in the following table. Section 8 of the Chachalaca-HGE interface gives
the same outcomes as the APB master sees them, cycle by cycle.

+----------------------------+--------------------------------+--------------------------------+
| Stage of the transfer      | ``rst_n`` alone                | ``presetn`` alone              |
+============================+================================+================================+
| A. Setup cycle, ``req``    | If the APB side already sees   | No request is raised. The      |
| not yet raised             | the ``clk`` reset, ``pslverr`` | transfer is abandoned with     |
|                            | in the first access cycle and  | ``pready`` low, no effect      |
|                            | no effect. Otherwise as B      |                                |
+----------------------------+--------------------------------+--------------------------------+
| B. ``req`` raised, not yet | Never taken. ``pslverr`` when  | Cannot occur, because the APB  |
| taken by the ``clk`` side  | the reset state has crossed,   | side enters reset at a         |
| (at most 3 ``clk`` cycles) | no effect                      | ``pclk`` edge at least one     |
|                            |                                | period after ``req`` rose      |
+----------------------------+--------------------------------+--------------------------------+
| C. Taken, not yet carried  | Abandoned by the reset.        | Carried out. The response is   |
| out (a kernel row read, or | ``pslverr`` when the reset     | lost and ``pready`` stays low  |
| a table write waiting for  | state has crossed, no effect,  |                                |
| ``st_ready``)              | the kernel row untouched       |                                |
+----------------------------+--------------------------------+--------------------------------+
| D. Carried out, ``ack``    | Effect kept (a register write  | Effect kept. The response is   |
| not yet seen by the APB    | is then reset). OKAY for a     | lost and ``pready`` stays low  |
| side                       | write, because ``ack`` crosses |                                |
|                            | within 4 ``pclk`` cycles of    |                                |
|                            | the reset state, and           |                                |
|                            | ``pslverr`` for a read         |                                |
+----------------------------+--------------------------------+--------------------------------+
| E. Completion cycle        | Completed normally, then the   | Completed normally, then the   |
|                            | reset                          | reset                          |
+----------------------------+--------------------------------+--------------------------------+
| F. ``req`` low, ``ack``    | The reset clears ``ack`` and   | After the reset the APB side   |
| not yet low                | the handshake is idle          | waits for ``ack`` low before a |
|                            |                                | new request                    |
+----------------------------+--------------------------------+--------------------------------+

When both resets are asserted, the outcome is that of ``rst_n`` for the access
and that of ``presetn`` for the response. The access takes effect only if the
``clk`` side carried it out before its reset, and the APB side returns no
response once it is itself in reset.

6.4 Clock gates and modes
-------------------------

Clock gates are the kit's ICG cells behind ``cg_icg``. The enable of every gate
is forced on while its domain's reset is asserted, so that the flops behind it
see their synchronous reset, and the test enable is ``scan_en``. The design has
two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 200 MHz and
``scan_en`` and ``test_mode`` are 1. Each partition has 8 scan chains, brought
straight out to top ports, and the top has 4 (3 on ``clk``, 1 on ``pclk``). No
chain mixes clock domains. The top's chains run through the registers of one
clock gate after another, which keeps hops between gated trees, and their
hold buffers in shift mode, few.

7 Floorplan
===========

The die is 389.394 x 329.670 um (1.18:1, 128,372 um2). The four partitions,
each 149.688 x 159.840 um, stand in the corners around a vertical spine of
90 um, which contains the top's logic and SRAMs. A plain channel of 10 um
separates the lower and the upper pairs. The left pair is mirrored so that
every partition has its ports on its spine edge. The placement is given in
the following table (lower left corner, um).

+----------------------------+------------------------------+--------------------------------+
| Instance                   | Lower left (um)              | Orientation                    |
+============================+==============================+================================+
| ``u_part0``                | (0, 0)                       | MY                             |
+----------------------------+------------------------------+--------------------------------+
| ``u_part1``                | (239.7, 0)                   | R0                             |
+----------------------------+------------------------------+--------------------------------+
| ``u_part2``                | (0, 169.8)                   | MY                             |
+----------------------------+------------------------------+--------------------------------+
| ``u_part3``                | (239.7, 169.8)               | R0                             |
+----------------------------+------------------------------+--------------------------------+
| Kernel store, 2 x 2 block  | x 154.7 to 234.7, y 75.8 to  | Left column MY, right column   |
|                            | 253.8                        | R0                             |
+----------------------------+------------------------------+--------------------------------+
| Source FIFOs ``u_fifo0``,  | Beside ``u_part0`` and       | Pins toward the spine center   |
| ``u_fifo1``                | ``u_part1``, y 20 to 62      |                                |
+----------------------------+------------------------------+--------------------------------+
| Source FIFOs ``u_fifo2``,  | Beside ``u_part2`` and       | Pins toward the spine center   |
| ``u_fifo3``                | ``u_part3``, y 268 to 310    |                                |
+----------------------------+------------------------------+--------------------------------+

A partition's 24,000 um2 holds about 9,000 um2 of cells (70,000 cells) and
5,900 um2 of macros (16 x 8.36 x 33.6 um plus 4 x 8.36 x 42.0 um), which is
62%. Inside, the 16 banks stand in two rows of eight along the north and south
edges, with pin channels between neighbours, and the four transfer tables
stand at the east edge. The lanes and the crossbar take the west and middle
band, next to the kernel pins, and the FFT, the multiply and the pass
sequencer take the east band.

The kernel store is a 2 x 2 block of 33.25 x 84 um macros in the spine. Its
left column is mirrored so that every pin edge faces the 13.5 um kernel
channel between the columns, and the two macro rows stand 10 um apart. Each
macro's read data leaves its lower half and its write data enters its upper
half, so the channel carries each macro row's read data to its row register
and the merged row back up to the write pins, and between the rows the
selected row in each direction (section 3.2.1), about 580 wires of the kernel
data flow at the gap against about 1,040 in release 1.2. Rows stop 2 um
beyond the halo on each macro's pin side, so that the pins' wires turn in
gcells free of cells, the core's M7 straps stay off the channel over the
macro rows, and M6 and M7 are derated by 0.10 for global routing, since M6 is
the only free horizontal layer over the macros (run record route-6).

The router fills the channel with nets that could also run over the macros
on M5 and M7: its busiest row stood at about 90% of its derated vertical
tracks at 13.5, 14.5, 15 and 19.5 um alike (run record kernel-1). A fifth
of the M5 and M7 signal tracks in the channel, about a ninth of its derated
vertical tracks, is therefore held free by routing obstructions over the
kernel block's height, made after the power grid on tracks that no strap
covers, so that a metal-only change through the channel can
still route, and every global route of the flow must leave the channel's
busiest row at or below 85% of its derated vertical tracks. The kernel
server's cells, most of which stand in the channel, are placed with two
sites of padding on each side, so that their pins leave the channel's tracks
to the rows that cross it. In release 1.2
the channel was 19.5 um wide and its busiest row stood at 97% with no
reserve, so a change of the spine's cells ahead of the route stage could
leave an edge over (run record clock-1).
The 5 um left between each column and the partitions carries the kernel
pins' wires behind the macros. The source FIFOs (16.72 x 42 um) stand below
and above the kernel block, each beside the spine edge of its partition, with
their pins toward the spine center, and each FIFO's logic is placed in a
region beside its macro. Every macro blocks M1 to M4 only, so the
clock bars on M6 and M7 and the power straps pass over them.

A partition has 400 pins (268 for the kernel port, 35 for samples, 31 for
points and the rest for configuration, status, clock, reset and test), all
on its west edge in R0, which faces the spine in both orientations. The
160 um edge gives an average pitch of 0.4 um. The clock pin is at mid-height
(y = 80 um), and the kernel, point and sample ports are placed around it, so
that the lower and upper partitions see the same distances. The top's source,
APB, clock, reset and test pins (229) sit on the south edge within the spine,
and the phase output (35 pins) on the north edge. Partitions route on M1 to
M6, the top on M1 to M7, and the power grid uses M8 and M9 above both.
Both levels hold groups of spare cells among their logic for metal-only
changes (section 12).

8 Clock tree
============

The H-tree is a script of the top level that reads the positions of the clock
pin and of the four partition clock pins from the database, places its
buffers in the spine and routes on M7 (vertical) and M6 (horizontal) with
double width and double spacing. It reports the arrival at every tap. The
trunk runs from the south clock pin up the spine to the H center at
(194.7, 164.8). The H bar runs at x = 194.7 from y = 80 to y = 250, in the
channel of the kernel block, and two M6 bars at y = 80 and y = 250 end at the
four partition clock pins. The H-tree stage routes the tree's four nets by
themselves, before any other net, and the later routers keep their wires.
No M7 track of the channel's reserve lies within 1 um of the bar, so that
the bar's wide rule finds room there. In run release-7 the trunk ran
164.7 um of its 165 um on M7 and the bar 169.7 um of its 170 um. The top's own flops and SRAMs hang on local trees
below taps on these bars, delayed to match the partitions' sinks. Each clock
gate stands at the centre of its registers and takes its clock ahead of its
tap's delay chain, from the nearest tap. The output CORDIC's gate, whose 785
registers lie mostly below the kernel block, therefore takes the lower tap
(run record clock-1). A gate whose
registers spread more than 100 um on either axis gets a copy for each group
of them, cut at the widest gap, so that no gated tree spans the spine. The
placer spreads each kernel row register over most of the spine's height,
because the far row's data can cross the channel on either side of it, and
one gate for all 256 registers came in 64 ps after the other sinks (run
record release-6). In run release-7 the lower row's registers stand on four
gates and the upper row's on three.

The clock budgets at SS are given in the following table, beside the
figures measured flat over both levels at SS and FF in run release-5
(commit 13c5f78).

================================================  ================================  =============================  =============================
Item                                              Planned (SS)                      Measured at SS                 Measured at FF
================================================  ================================  =============================  =============================
Clock pin to a partition tap (H-tree)             about 170 ps                      253.5 to 255.7 ps              160.0 to 162.0 ps
Partition tap to its sinks                        about 300 ps                      172.3 to 249.4 ps              101.9 to 154.6 ps
Insertion delay to every flop and SRAM clock pin  at most 640 ps (470 ps planned)   425.8 to 512.6 ps              247.8 to 316.6 ps
Skew over both levels                             at most 120 ps                    86.9 ps                        68.8 ps
Spread of the four partition taps                 at most 15 ps                     2.2 ps                         2.0 ps
Hold margin on port paths                         about 40 ps                       121.0 ps                       84.1 ps
SRAM clock pin ahead of its driving registers     about 40 ps                       partition -23.4 to 53.7 ps     partition -15.7 to 31.6 ps
                                                                                    (mean 34.8), top 27.8 to 47.2  (mean 21.2), top 4.5 to 27.4
                                                                                    (mean 35.7)                    (mean 15.7)
================================================  ================================  =============================  =============================

Port paths between the levels diverge below the bar ends. With about 300 ps of
divergent tree on each side, a 5% derate makes the launch 15 ps early and the
capture 15 ps late, which with the 8 ps hold uncertainty needs 38 ps, about
40 ps, of hold margin on every port path. Hold buffers at the receiving port
registers give it.

Every SRAM input needs 50 ps of hold, and a partition has about 2,470 of them
(16 banks of 144 and 4 tables of 42). A flop at FF gives about 37 ps after
derate, so with a balanced clock each input would need about two buffers. Each
SRAM clock pin is therefore taken from the same branch as the registers that
drive it and arrives about 40 ps before them, which removes most of these
buffers and gives the SRAM read paths 40 ps more. The hold buffer area at each
level (SRAM inputs, ports and scan) is measured after the first clock tree,
recorded in runs/, and must stay under 7% of cell area.

Each measured arrival is the late arrival of the rising edge, with the 5%
derate and each level's extracted parasitics. The hold margin on port paths is
the worst hold slack of the register paths through the partition ports, after
derate and uncertainty. The SRAM lead is the mean arrival at the clock pins of
the registers that drive an SRAM's inputs, less the arrival at its own clock
pin.

The H-tree takes about 85 ps more than planned at SS and the partition's own
tree 50 to 130 ps less, so the insertion delay stays under its cap. The SRAM
clock pins are matched at SS, so their lead shrinks at FF. Bank 10 of every
partition is clocked after its registers (23.4 ps at SS), although hold into it
is met.

9 Power
=======

The power grid uses the layers given in the following table.

==========  =======  ============================================================
Level       Layers   Use
==========  =======  ============================================================
Partition   M1, M2   Standard-cell rails
Partition   M5, M6   Straps, with the partition's power pins on the M6 straps
Top         M7       Straps over the whole die but the kernel channel, at half
                     pitch over the partitions (5.4 um) to reach their M6 pins
Top         M8, M9   Straps fed from the supply bumps
==========  =======  ============================================================

The supply comes from a flip-chip array with one VDD and one VSS bump in every
40 x 40 um cell, and the IR analysis is fed at those bump footprints only. The
static drop limit of 2.5% a rail is shared out because the drops of the two
levels add. A partition is allowed 1.0% and the top 1.5%, since the
partition's M1 and M2 rails are the most resistive part of the path. The
analysis runs at the typical corner, so these are 7.0 mV and 10.5 mV of the
0.7 V supply.

The IR analysis uses the following macro powers.

========================  ==========  =====  =========
Macro                     Power each  Count  Total
========================  ==========  =====  =========
``fakeram7_256x256``      3.0 mW      4      12.0 mW
``fakeram_256x64``        1.2 mW      4      4.8 mW
``fakeregfile_128x64``    1.5 mW      64     96.0 mW
``fakeram7_256x32``       0.8 mW      16     12.8 mW
All                                   88     125.6 mW
========================  ==========  =====  =========

The SRAM models' Liberty files give more power than these figures, so each
level's analysis uses one rule. A partition's own analysis counts each SRAM
at its model's Liberty power plus the figure above, which is the conservative
case for the partition's grid. At the top, a partition loads its power pins
with its sign-off run's cell power (``power_mw`` less ``macro_power_mw``) plus
its 20 SRAMs at the figures above (16 x 1.5 mW + 4 x 0.8 mW = 27.2 mW). The
top's sign-off configuration carries that load as ``power.macro_mw.hge_part``
in a fragment that a script writes from the partition's report, and the
sign-off flow fails when the fragment no longer matches the partition's
report. The top's own SRAMs count at their Liberty power plus the figures
above.

The measured powers are given in the following table.

====================================  =========  ===========
Figure                                Power      Run
====================================  =========  ===========
Partition, sign-off ``power_mw``      191.4 mW   release-9
Partition SRAMs at Liberty            157.9 mW   release-9
Partition cell power                  33.5 mW    release-9
Partition load at the top             60.7 mW    release-9
Top level, sign-off ``power_mw``      304.8 mW   release-9
====================================  =========  ===========

The top's figure counts the four partitions at their load and its own
eight SRAMs at their Liberty power plus the figures above.

10 Size
=======

The cell counts of each unit after synthesis at 16 lanes are given in the
following table beside the plan's estimates. The counts come from the
synthesis of the frozen RTL (commit 61a8673) and exclude the SRAM macros. A
shared module of the top (the FIFO's memory wrapper, the clock gates and the
synchronizers) is counted in the glue.

=======================  ========  ========
Unit                     Estimate  Measured
=======================  ========  ========
Lanes (16)               13,000    7,954
Crossbar                 11,000    41
Bank units (16)          10,000    9,757
FFT                      15,000    18,400
Transfer multiply        5,000     4,308
Point unit                         1,810
Pass sequencer                     1,175
Configuration and glue             2,705
Control and ports        4,000
Buffers and repair       12,000
Partition                70,000    46,150
Output path and CORDIC             14,646
Kernel store                       3,421
Source FIFOs (4)                   2,315
Registers and APB                  1,653
Source distributor                 643
Reset and glue                     1,839
Top level                28,000    24,517
=======================  ========  ========

The crossbar is a set of select terms that synthesis merges into the bank
units, so its cells are counted there. Buffers and repair are added by the
layout: the routed partition holds 54,395 placed cells and the routed top
30,811 (run release-1). The four partitions and the top thus give 209,117
synthesized cells, against the plan's estimate of about 308,000, and 248,391
placed cells. ``LANES`` is at its maximum of 16,
so the design is not brought nearer the estimate: neither padding nor a cut
in function would serve it. The locked ``cells`` limit of each level is a
ceiling at twice its estimate and holds with room.

11 Throughput
=============

The modulator shows 1920 x 1080 phase pixels at 180 fields a second. A field
is 40 x 23 = 920 tiles of 48 x 48 (the last tile row is half used), and
1.4 GHz gives 7,777,778 cycles a field. The engine must therefore finish a
tile every 8,454 cycles, and each of the four partitions every 33,816 cycles.
The tile interval is the mean over consecutive tiles. With a source that keeps
up, the partitions run in step and tiles leave in groups of four.
A partition's time a tile at 16 lanes is made up as given in the following
table.

====================  =======  ==============================
Item                  Cycles   Derivation
====================  =======  ==============================
Splat                 17,280   270 points of 64 cycles
Row pass              4,096    64 lines of 64 samples
Forward column pass   4,096    64 lines of 64 samples
Inverse column pass   4,096    64 lines of 64 samples
Final pass            3,072    48 lines of 64 samples
Gaps and control      1,176    Remainder
Partition, a tile     33,816   4 x 8,454
====================  =======  ==============================

The two transposing gaps of section 3.5 add to 2(L + w) - 244 cycles, under
90 at the FFT latency limit of 160 with a write delay of a few cycles. With the
drain and the start of a splat the gaps stay near 100 cycles, well inside the
1,176. At ``LANES`` lanes a point
takes 1,024 / ``LANES`` cycles and the points a tile may hold scale with
``LANES`` (about 135 at 8 lanes and 67 at 4). The top's sustained workload test
prints ``FIGURE tile_interval_cycles`` and ``FIGURE points_per_tile``, and the
limits hold them to at most 8,454 and at least 270. The measured figures are
recorded in runs/.

A partition's final pass produces 12 beats in every 64-cycle row (one beat in
5.33 cycles). A sink that meets the sink rule of the Chachalaca-HGE interface,
section 4.4, accepts beats faster than that, so it never throttles the final
pass, and the output buffer of 64 beats absorbs its short stalls. A slower
sink throttles the final pass through the credits. At the modulator's own pace
of one beat in 14 cycles (200 MHz, two pixels a cycle, four phases a beat), the
final pass takes 576 x 14 = 8,064 cycles instead of 3,072, so a partition needs
at least 37,632 cycles a tile (17,280 + 12,288 + 8,064, before any gap) against
33,816. The engine would then give at most about 162 fields a second.

12 Spare cells and fill
=======================

Both levels carry groups of spare cells in their base layers, so that a
functional fix after the base layers are made can be a metal-only revision.
Each group holds the cells that a typical fix of this block needs: a missing
qualifier or enable, a wrong select, an inverted condition, a count bound
or a register added to a pipeline. The group is given in the following table.

=========  ==============  =====  ==================================================
Kind       Cell            Count  Use
=========  ==============  =====  ==================================================
Inverter   ``INVx2``       4      Polarity and the inverted select of a mux
Buffer     ``BUFx4``       2      Drives a net that a fix makes longer
NAND2      ``NAND2x1``     2      Qualifiers and enables
NOR2       ``NOR2x1``      2      Qualifiers and enables
AOI22      ``AOI22x1``     1      A two-term condition in one cell
OAI22      ``OAI22x1``     1      A two-term condition in one cell
XOR2       ``XOR2x2``      1      Compares, parity and a bit that must invert
AO22       ``AO22x1``      2      A 2:1 select with an inverter of the group
Flip-flop  ``SDFHx1``      2      A register added to a path, on a chain by metal
Tie-high   ``TIEHIx1``     1      A constant 1 for a changed input
Tie-low    ``TIELOx1``     1      A constant 0 for a changed input
Hold tie   ``TIELOx1``     2      Holds the group's 40 inputs, at most 20 each
=========  ==============  =====  ==================================================

Every cell is of the regular threshold flavour, the flavour of most of the
logic, with the least leakage. A metal-only change cannot change a cell's
flavour, so a fix must fit the slack of its path in that flavour. At SS a
NAND2x1 and an INVx2 take about 52 ps with a light load, against 35 ps in
SLVT, so a fix with a new gate in its path needs paths of about 50 ps of
slack or more. A trial with an SLVT NAND2 and inverter in every group
moved the top's placement and left the kernel channel over its limit
(run record spares-1), so they were left out. The
flip-flop is the design's own scan flop, so that a register that a fix adds
can join a scan chain by a metal change. XOR2x2 is used because the kit's
XOR2x1 is larger. A group covers 2.41 um2, in 21 cells.

12.1 Count and share
--------------------

The count follows from the reach. Every register of a level must have a free
spare flip-flop within 40 um (Manhattan), so that a fix's wires stay short
at 1.4 GHz. The groups are aimed within 28 um of every register, which
leaves 12 um for the group's own spread and for legalization. At the
partition the named blocks and the reach take 29 groups, and 11 more stand
where registers are densest, since that is where fixes are likeliest. At the
top the registers stand along the 330 um spine and at the partitions' port
edges, so the named blocks and the reach take 33 groups, and 3 more are
added by density. The shares that
follow are given in the following table, with each level's utilization
(cells over the row area outside macros) with and without spares, from the
routed layouts. Both shares lie in the 1 to 2% that is usual for a block of
this kind, and neither changes the outline or the character of placement
and routing.

=========  ======  ===========  ===========  ====================  ===================
Level      Groups  Spare cells  Spare area   Share of cell area    Row utilization
=========  ======  ===========  ===========  ====================  ===================
Partition  40      840          96.2 um2     1.08% of 8,869 um2    61.2% (60.5% without)
Top        36      756          86.6 um2     1.70% of 5,094 um2    40.1% (39.5% without)
=========  ======  ===========  ===========  ====================  ===================

At the partition the utilization of section 7 (cells and macros over the
core) is 63.5% with spares and 63.1% without. The figures come from the
routed layouts of the spare check (section 12.4).

12.2 Places
-----------

The spare stage runs at each level after placement and repair, ahead of the
clock tree, and finds everything by query. It reads the centre of every
register and the free row area of every 5 x 5 um bin (rows not under a
macro, blockage or region, less the cells already placed). Groups are then
chosen in three steps:

1. Named blocks get groups at the centre of their registers, in the bin with
   the most free rows within 6 um, or within 12 or 18 um where the centre
   lies in a macro or a full channel.
2. Cover: the register with the fewest uncovered neighbours is taken first,
   and its group stands in the free bin within 23 um of it that brings the
   most registers within 28 um of a group. This repeats until every register
   is covered. At the top a bin in the kernel channel is taken only where no
   bin outside it reaches the register, because the channel is the top's
   scarcest routing.
3. Density: the remaining groups go to the free bins where the most
   registers share the fewest groups, outside the kernel channel.

The named blocks of each level are given in the following table.

=========  ===================  ======  ===========================================
Level      Block                Groups  Registers
=========  ===================  ======  ===========================================
Top        APB bridge           4       ``u_apb``
Top        Frame registers      4       ``u_regs`` command, run, idle, error, tile
                                        count and kernel write registers
Top        Distributor          1       ``u_src``
Top        Kernel command       1       ``u_kernel`` request, index, read, memory
                                        and access control
Top        Output CORDIC        1       ``u_out.u_cordic``
Partition  Splat control        1       ``u_point``
Partition  Bank arbiter         1       ``u_xbar``
Partition  Pass and FFT         1       ``u_pass``, and the FFT's counts and valid
           control                      lines
Partition  Port registers       1       Registers at the partition's top level
=========  ===================  ======  ===========================================

A change of about 40 gates and 8 flip-flops in the APB bridge or the frame
registers must find its spares within 40 um of any of their registers. With
two flip-flops a group, that takes four groups within reach of each
register, so each of the two blocks has four groups of its own. Every
register of the two blocks has at least 67 free spare gates and 8 free spare
flip-flops within 40 um, and the spare check holds each register to 40 and 8.

12.3 Holding
------------

Every input of a spare, the flip-flop's clock, data, scan input and scan
enable included, is on a holding tie-low cell of its group, and every output
is open. A spare flip-flop is therefore on no scan chain and off the clock
tree, and the chains are stitched before the spares exist. From the spare
stage on, every spare is fixed in place and marked so that no repair sizes,
buffers or removes it or its tie nets. Spares are named
``spare_gNN_KIND_K`` (for example ``spare_g07_flop_1``), holding ties
``spare_gNN_hold_K`` and their nets ``spare_gNN_tie_K``, so that an ECO
script finds a level's free spares by the query ``spare_g*`` and the group
nearest a fix by its place.

12.4 Metal-only changes
-----------------------

A fix disconnects the spare's inputs from their holding tie, connects them
and the spare's output into the logic, and routes the changed nets. At the
partition it may use M1 to M6, and at the top M1 to M7. The top keeps a fifth
of the M5 and M7 signal tracks in the kernel channel free (section 7), so a
change can still run along the channel. The reserve stands in the routed
database as routing obstructions on M5 and M7 between the kernel macro
columns, made by the power grid stage on tracks that no strap covers. A
revision's route stage deletes those that its nets need, found by layer
within the kernel channel's box, before it routes. The base from which such
a revision starts is the routed database of a release, named with its
checksums in the release record.

The project's spare check reads each level's final layout and fails on any
miss: the count of each kind in each group, every input on a holding tie of
its group, every output open, the flip-flops' clock and scan pins tied, the
places and cells as the spare stage left them, every register within 40 um
of a free spare flip-flop, each named block's groups within 40 um of the
centre of its registers, and the need of the APB bridge and the frame
registers at each of their registers.

12.5 Fill
---------

Both levels fill their rows with decaps first and with filler cells in the
gaps that remain, every threshold flavour alike. The partition's rows hold
5,013 um2 of decaps and the top's 6,908 um2.
