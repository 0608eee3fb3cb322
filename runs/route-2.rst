=================================================
route-2: partition sizing, IR drop and sign-off
=================================================

The partition was taken to GDS and through two whole sign-off runs with the
flow of commits e315de4 and 1650442. The second run gave SIGNOFF PASS.

1 Sizing
========

The core had been sized for the scan netlist at 62%. Port buffers, timing
repair, the clock tree and hold buffers then added cell area, so the routed
partition of route-1 stood at 66.3%. The following table gives the cell area
at each stage of the first run of this record.

+----------------------+-----------------+--------------+
| Stage                | Cell area (um2) | Utilization  |
+======================+=================+==============+
| Scan netlist         | 7,783           | 62.0% (sized)|
+----------------------+-----------------+--------------+
| Placed               | 8,166           | 63.7%        |
+----------------------+-----------------+--------------+
| Clock tree           | 8,527           | 65.4%        |
+----------------------+-----------------+--------------+
| Routed               | 8,737           | 66.3%        |
+----------------------+-----------------+--------------+

The core is now sized for 62% at the clock-tree stage (area growth 1.095),
which gives a die of 149.688 x 159.840 um (23,926 um2), 60.7% placed and 62.6%
routed. A hold buffer on the write mask of bank 10 broke the slew limit after
routing (349 ps against 320 ps), so slew and capacitance are now repaired 10%
inside the limits after the hold repair and again on extracted wires, and the
hold margin is 15 ps.

2 IR drop
=========

The first whole run passed every check but IR drop, which read 1.53% on VDD
and 1.79% on VSS against the partition's 1.0% share:

.. code-block:: text

   FAIL  ir           0 of 3 items passed, 1346 s
           fail drop/VDD: 1.5336 % (at most 1), 10.7 mV at u_bank[4].u_unit.u_tile_bank.u_mem_clock_buffer (81.594, 32.67)
           fail drop/VSS: 1.7864 % (at most 1), 12.5 mV at u_bank[4].u_unit.u_tile_bank.u_mem_clock_buffer (81.594, 32.94)

The drop map showed 1 to 3 mV over the logic and 5 to 11 mV at the SRAM
clock buffers in the channels between banks, at the ends of the bank rows.
There the rails ran up to 2.7 um to the nearest M5 strap, and each strap's
via stack fed a strong buffer, so the drop was local to the rails and vias.
The M5 straps now stand every 2.7 um. The flow's own grid analysis, for the
same activity, fell from 4.1% to 1.5%, and the second whole run read 0.76%.
The other rows of the pending list had been settled by the flow and bench
(port buffers, the unread ``test_mode`` listed with its reason, the bench's
``scan_out`` check removed) and were taken out.

3 Results
=========

The routed partition of the second run is shown below (commit 1650442): the
tile banks in two rows with their pins facing west into the channels, and
the four transfer tables at the east edge.

.. image:: hge_part_route.png
   :width: 400

The following table compares the two whole runs.

+---------------------------+---------------+---------------+
| Figure                    | First run     | Second run    |
+===========================+===============+===============+
| Setup slack, SS           | +14.4 ps      | +19.7 ps      |
+---------------------------+---------------+---------------+
| Hold slack, FF            | +16.2 ps      | +16.3 ps      |
+---------------------------+---------------+---------------+
| IR drop                   | 1.79%         | 0.76%         |
+---------------------------+---------------+---------------+
| Power (workload, TT)      | 190.7 mW      | 190.7 mW      |
+---------------------------+---------------+---------------+
| Cell area                 | 8,510 um2     | 8,493 um2     |
+---------------------------+---------------+---------------+
| Clock skew, port skew     | not read      | 35.6, 17.4 ps |
+---------------------------+---------------+---------------+
| Lines, branches covered   | 99.5%, 99.3%  | 99.5%, 99.3%  |
+---------------------------+---------------+---------------+
| Mutants killed (all, ctrl)| 93.3%, 90.0%  | 93.3%, 90.0%  |
+---------------------------+---------------+---------------+
| Verdict                   | SIGNOFF FAIL  | SIGNOFF PASS  |
+---------------------------+---------------+---------------+

The second run's last lines:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1046 s
   PASS  gatesim      20 of 20 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 1414 s
   PASS  mutants      2 of 2 items passed, 1628 s
   SIGNOFF PASS hge_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Four mutants survive the partition's bench: the clock gate's test enable
inverted (``cg_icg``), the first-row comparison of the pass sequencer's clear
request inverted, the FFT octant's reset held off, and one term of the
transfer table's busy flag held at 0. They are open work for the bench. The
SRAM models are typical only, so paths into the banks and tables and their
power are estimates, as the sign-off notes say. DRC ran on 48 of the die's
240 windows.
