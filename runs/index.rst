=====================
Chachalaca-HGE runs
=====================

1 Table of runs
===============

Each run that decided something is listed below with the stage it reached.
Slack is at SS (0.63 V, 100 C) with 5% derates and 20 ps setup uncertainty,
and hold at FF. Rows at the stage signoff give the figures of the sign-off
command's whole run, the others those of the flow's own reports. Overflow is
counted in global-route cells over the derated capacity, and area is
standard-cell area without macros.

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
| route-2    | hge_part e315de4    | signoff  | +14.4     | 0        | +16.2  | 0         | 0    | 8,510        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| route-2    | hge_part 1650442    | signoff  | +19.7     | 0        | +16.3  | 0         | 0    | 8,493        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| route-3    | hge_top c51004f     | signoff  | +19.2     | 0        | +5.1   | 84 edges  | 0    | 4,607        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| route-3    | hge_top 5083f72     | signoff  | +24.1     | 0        | +8.7   | 105 edges | 0    | 4,563        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| route-3    | hge_top 2a2fb6d     | signoff  | +24.1     | 0        | +8.7   | 105 edges | 0    | 4,563        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| route-4    | hge_top dacb8e7     | partial  | +18.6     | 0        | +7.8   | 29 edges  | 0    | 4,679        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-1  | hge_part 34eace2    | signoff  | +19.7     | 0        | +16.3  | 0         | 0    | 8,493        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-1  | hge_top 34eace2     | signoff  | +18.6     | 0        | +7.8   | 29 edges  | 0    | 4,679        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| route-5    | hge_top 25ee82a     | partial  | +18.6     | 0        | +7.8   | 29 edges  | 0    | 4,679        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-2  | hge_part 6378857    | signoff  | +19.7     | 0        | +16.3  | 0         | 0    | 8,493        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-2  | hge_top 6378857     | signoff  | +18.6     | 0        | +7.8   | 29 edges  | 0    | 4,679        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| route-6    | hge_top 63bae8f     | route    | +15.1     | 0        | +9.6   | 0         | 0    | 4,778        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-3  | hge_part d34f9df    | signoff  | +19.7     | 0        | +16.3  | 0         | 0    | 8,493        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-3  | hge_top d34f9df     | signoff  | +17.9     | 0        | +9.6   | 0         | 0    | 4,578        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-4  | hge_part 8dae8a8    | signoff  | +19.7     | 0        | +16.3  | 0         | 0    | 8,493        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-4  | hge_top 8dae8a8     | signoff  | +24.9     | 0        | +8.5   | 0         | 0    | 4,615        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| clock-1    | hge_top 13c5f78     | route    | +14.7     | 0        | +9.6   | 0         | 0    | 4,781        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-5  | hge_part 13c5f78    | signoff  | +19.7     | 0        | +16.3  | 0         | 0    | 8,493        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-5  | hge_top 13c5f78     | signoff  | +16.2     | 0        | +9.6   | 0         | 0    | 4,581        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| kernel-1   | hge_top a320d28     | route    | +11.8     | 0        | +8.9   | 0         | 0    | n/a          |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-6  | hge_top ebd42a2     | signoff  | +14.9     | 0        | +8.2   | 0         | 0    | 4,856        |
|            | (IR drop 2.78%)     |          |           |          |        |           |      |              |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-6  | hge_part d097392    | signoff  | +19.7     | 0        | +16.3  | 0         | 0    | 8,493        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-6  | hge_top d097392     | signoff  | +14.9     | 0        | +8.2   | 0         | 0    | 4,856        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| clock-2    | hge_top b463236     | partial  | +6.5      | 0        | +7.5   | 0         | 0    | 4,819        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| clock-2    | hge_top 4760fc7     | partial  | +25.9     | 0        | +8.0   | 0         | 0    | 4,830        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-7  | hge_part 4760fc7    | signoff  | +19.7     | 0        | +16.3  | 0         | 0    | 8,493        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-7  | hge_top 4760fc7     | signoff  | +25.9     | 0        | +8.0   | 0         | 0    | 4,830        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| spares-1   | hge_part a86b087    | signoff  | +53.3     | 0        | +15.8  | 0         | 0    | 8,688        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| spares-1   | hge_top a86b087     | partial  | +21.1     | 0        | +7.4   | 0         | 0    | 5,094        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-8  | hge_part 6a91333    | signoff  | +53.3     | 0        | +15.8  | 0         | 0    | 8,688        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-8  | hge_top 6a91333     | signoff  | +21.6     | 0        | +7.8   | 0         | 0    | 5,090        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| fixes-1    | hge_part fecab00    | signoff  | +23.0     | 0        | +15.6  | 0         | 0    | 8,691        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| fixes-1    | hge_top bd424b8     | final    | +41.0     | 0        | +7.0   | 0         | 0    | n/a          |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-9  | hge_part deb3636    | signoff  | +23.0     | 0        | +15.6  | 0         | 0    | 8,691        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+
| release-9  | hge_top deb3636     | signoff  | +18.4     | 0        | +7.8   | 0         | 0    | 4,893        |
+------------+---------------------+----------+-----------+----------+--------+-----------+------+--------------+


The records are:

* `synth-1 <synth-1.rst>`_: first synthesis of both levels, cell counts and the
  choice of ``LANES``.
* `place-1 <place-1.rst>`_: first placement of both levels on the planned
  floorplan.
* `route-1 <route-1.rst>`_: clock trees, routing and the first whole sign-off
  run of the partition.
* `route-2 <route-2.rst>`_: the partition sized for 62% after the clock tree,
  its IR drop fix and its SIGNOFF PASS.
* `route-3 <route-3.rst>`_: the top on the signed partition, the last RTL
  change, the ECO stage and the top's whole sign-off runs.
* `route-4 <route-4.rst>`_: the kernel channel and the top's global route,
  the partition load of the top's IR analysis and the check of the
  project's grid model against the sign-off command.
* `release-1 <release-1.rst>`_: make signoff end to end from a fresh clone,
  the release runs and CI, the figures of release 1.0.
* `route-5 <route-5.rst>`_: the top's M7 straps over the partitions, which
  bring the sign-off IR drop within its limit, and the study of the global
  route at the kernel channel's mouths.
* `release-2 <release-2.rst>`_: make signoff end to end from a fresh clone
  with SIGNOFF PASS at both levels, the release run and CI, the figures of
  release 1.1.
* `route-6 <route-6.rst>`_: the causes of the top's last global-route
  overflow and the four changes after which the route stage's first global
  route ends with none.
* `release-3 <release-3.rst>`_: make signoff on the cleared kernel channel,
  SIGNOFF PASS at both levels with two own steps failed (the skew over both
  levels and the grid model's check), and their fixes.
* `release-4 <release-4.rst>`_: the late clock gate hung on the H-tree bar,
  which met the skew and broke flat setup on the phase stream's outputs, and
  was reverted.
* `clock-1 <clock-1.rst>`_: the output CORDIC's clock gate fed from the tap
  of its own row by the ECO stage, and the kernel channel's global route,
  which stands at its derated capacity.
* `release-5 <release-5.rst>`_: make signoff on commit 13c5f78, SIGNOFF PASS
  at both levels and every own step passed, the release runs and CI, the
  figures of release 1.2.
* `kernel-1 <kernel-1.rst>`_: the kernel server's data flow by macro row,
  the 13.5 um kernel channel, its track reserve and the clock gate case of
  clock-1, with every setting that was tried.
* `release-6 <release-6.rst>`_: make signoff on the kernel server by macro
  row, three attempts; SIGNOFF PASS at both levels on commit d097392 with the
  skew over both levels missed (126.4 ps), the channel tables of each global
  route and the partition's release run.
* `clock-2 <clock-2.rst>`_: copies of the kernel row registers' clock gates,
  which meet the skew, and the H-tree bar's upper half, which sign-off read
  late until the tree's nets were routed first, on M7.
* `release-7 <release-7.rst>`_: make signoff on commit 4760fc7, SIGNOFF PASS
  at both levels and every own step passed, the channel tables, the release
  runs and CI, the figures of release 1.3.
* `spares-1 <spares-1.rst>`_: trial builds of the spare cell groups and the
  partition's decap fill, the faults that the trial found, the review's
  change to the APB bridge's groups and the SLVT spares that were left out.
* `release-8 <release-8.rst>`_: make signoff on commit 6a91333 with spare
  cells, SIGNOFF PASS at both levels and flat setup missed by 0.16 ps on the
  phase outputs, so not a release; the spare reports, the channel table and
  the databases' checksums.
* `fixes-1 <fixes-1.rst>`_: the tests of the partition table write and the
  APB grace wait before and after their mends, the grt stage's one gcell
  edge over and its route after repair without timing weights, and the
  partition's die set to its frozen outline.
* `release-9 <release-9.rst>`_: make signoff on commit deb3636 with the two
  mends, SIGNOFF PASS at both levels and all 28 own steps passed, the
  figures against release-8 and the databases' checksums.

``signoff.csv`` holds the main figures of each level's last whole run of the
landed flow, as the sign-off command writes them with ``--record``; they are
those of release-9.
