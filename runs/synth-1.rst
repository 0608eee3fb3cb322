==========================================
synth-1: first synthesis and LANES choice
==========================================

Both levels were synthesized at SS from the RTL of commit a105a2c with the
script of commit efac290 (RVT, LVT and SLVT cells, every register kept by name
and polarity, clock gates kept). The top reads the partition as a black box.

1 Cell counts
=============

The counts include macros and the partition boxes.

+---------------+-------------+-----------+-------------+-------------------+
| Level         | Cells       | Flops     | SLVT share  | Against 110,000   |
+===============+=============+===========+=============+===================+
| hge_part (16) | 46,170      | 10,112    | 7.6%        | 42%               |
+---------------+-------------+-----------+-------------+-------------------+
| hge_top       | 22,447      | 6,145     | 1.8%        | 20%               |
+---------------+-------------+-----------+-------------+-------------------+

The partition's cells split as FFT 18,400, banks 9,773, lanes 7,954, transfer
table 4,312, point unit 1,810, pass sequencer 1,175 and glue 2,610. With
``LANES`` at 8 the partition has 41,350 cells and at 4 it has 38,980. The design
at 16 lanes has about 4 x 46,170 + 22,447 = 207,000 synthesized cells, below
the planned 310,000, and no level is near the 110,000 that sign-off can run
here, so ``LANES`` stays at 16, the legal value nearest the planned size. The
throughput figures of the specification therefore hold as derived for 16
lanes.

2 Timing
========

The synthesis estimate met 714 ps with about 50 ps to spare at both levels.
A plain timing report of the netlists before buffering read -811 ps in the
partition, all on the 1,024 SRAM mask pins that each bank unit drives from two
registers, which placement repair buffers. The equivalence checker proved both
netlists equal to the RTL.
