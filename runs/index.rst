=====================
Chachalaca-HGE runs
=====================

1 Table of runs
===============

Each run that decided something is listed below with the stage it reached.
Slack is at SS (0.63 V, 100 C) with 5% derates and 20 ps setup uncertainty,
from the flow's own reports. Overflow is counted in global-route cells over
the derated capacity, and area is standard-cell area without macros.

+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| Record     | Level and commit    | Stage    | WNS (ps)  | TNS (ps) | Hold   | Overflow  | DRC  | Area (um2)   |
+============+=====================+==========+===========+==========+========+===========+======+==============+
| synth-1    | hge_part a105a2c    | synthesis| +52 (est.)| 0        | n/a    | n/a       | n/a  | 7,043        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| synth-1    | hge_top a105a2c     | synthesis| +50 (est.)| 0        | n/a    | n/a       | n/a  | 3,296        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| place-1    | hge_part 4b7df0a    | placement| +15.9     | 0        | not run| 1 edge    | n/a  | 8,147        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| place-1    | hge_top 4b7df0a     | placement| +37.8     | 0        | not run| 666 edges | n/a  | 4,206        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| route-1    | hge_part 00c7478    | signoff  | +25.3     | 0        | +9.3 FF| 0         | 0    | 8,381        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| route-1    | hge_top 00c7478     | route    | +4.3      | 0        | +7.8 FF| 137 edges | 0    | 4,818        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+


The records are:

* `synth-1 <synth-1.rst>`_: first synthesis of both levels, cell counts and the
  choice of ``LANES``.
* `place-1 <place-1.rst>`_: first placement of both levels on the planned
  floorplan.
* `route-1 <route-1.rst>`_: clock trees, routing and the first whole sign-off
  run of the partition.
