=======================================
place-1: first placement of both levels
=======================================

The partition and the top were floorplanned, scan-stitched, given their power
grids and placed at full size with the scripts of commit 4b7df0a, from the
netlists of the RTL of commit a105a2c.

1 Floorplan
===========

The partition was sized from its netlist at 62% utilization (cells with scan
flops and macros) at the planned aspect. Its cells came to about 7,800 um2
rather than the planned 9,000 um2, so it is 145.8 x 155.8 um instead of
150 x 160 um, and the die shrank to 387.6 x 321.6 um (1.2:1) with the planned
96 um spine and a 9.95 um plain channel between the partition rows.

.. image:: hge_part_place.png
   :width: 45%

.. image:: hge_top_place.png
   :width: 50%

2 Timing
========

Timing at SS with estimated parasitics and ideal clocks is given below, before
and after the placement's own timing repair.

+-----------+----------------------+------------------+
| Level     | After repair_design  | After setup      |
|           |                      | repair           |
+===========+======================+==================+
| hge_part  | WNS -8.0, TNS -31.9  | WNS +15.9, TNS 0 |
+-----------+----------------------+------------------+
| hge_top   | WNS -142.2,          | WNS +37.8, TNS 0 |
|           | TNS -2,758           |                  |
+-----------+----------------------+------------------+

The partition's worst paths before repair were the FFT's first complex
multiply, the bank read select into the FFT and the transfer-table product,
all within 8 ps. The top's worst were a CORDIC iteration (a full carry chain
and the next iteration's sign fan-out, -142 ps) and the source FIFO write
control fed from the spine centre (-107 ps). Both top paths are being moved
into registers in the RTL.

3 Not run
=========

No clock tree, hold repair or routing was run. A trial global route counted
1 gcell edge over the derated capacity in the partition and 666 at the top,
mostly at the kernel macros' pins in the 13.5 um channel, none beyond the
physical tracks. The placed layouts pass the own floorplan and scan checks and
the sign-off command's early checks at both levels.
