============================================================
spares-1: spare cell groups at both levels, trial builds
============================================================

Spares-1 is the trial of the spare stage (specification, section 12) and of
the partition's decap fill. Each level was built with ``make`` at
``THREADS=4`` into folders of its own from release-7's synthesized netlists
(the RTL is frozen), with the flow of the working tree that became commits
79a4b31 and a86b087. The trial layouts were then signed off by ``signoff
run`` in a scratch clone: the partition whole, the top with ``--only`` and
without drc, bench, coverage, mutants and faults.

1 Group places
==============

The first stage aimed each group at a point (a block's register centre, or
the bin with the most registers not yet within reach) and then looked for
free rows within 6 um. At the top it stopped on the kernel server's command
logic, whose register centre lies in the left kernel macro column beside the
full kernel channel:

.. code-block:: text

   spares: block kernel_command     180 registers, center (185.9 227.8), 1 groups
   Error: spares.tcl, 27 spares: no free rows within 6.0 um of block kernel_command at (185.9 227.8)

Named blocks now take the nearest free rows up to half the reach away, and
the cover groups are chosen among the free bins themselves. Choosing, each
time, the free bin that brought the most uncovered registers needed 39
groups in the partition and 45 at the top, more than the 36 planned there.
Taking first the register with the fewest uncovered neighbours, and for it
the free bin within 23 um that brings the most, needed 29 and 33:

.. code-block:: text

   hge_part  spares: 29 groups for blocks and cover, 11 for density
             register reach       10112 registers, mean 11.8 um, largest 28.9 um
   hge_top   spares: 33 groups for blocks and cover, 3 for density
             register reach       6570 registers, mean 11.0 um, largest 27.1 um

2 Faults found by the trial
===========================

Sign-off's netlist readers stopped on the first partition layout, because a
holding tie cell and its net had one name:

.. code-block:: text

   ERROR: Cannot add cell `\spare_g00_hold_0' because a signal with the same
   name was already created

The nets are now named ``spare_gNN_tie_K``. The scan chain table counted the
spare flops among the flops that must be on chains, and the shift bench
would have failed on them; the table now leaves flops named ``spare_*`` out
and prints their count (80 in the partition, 72 at the top), and the spare
check holds them off the chains.

The layout equivalence of the top gave no answer. Timing repair had rebuilt
the enable logic of the copies of the kernel row gates apart from the
original gates' (the copy ``u_kernel.g_row[0].u_row_gate.u_icg_group0``
takes its enable from ``remap5638``, the original from ``_04_``), and those
copies then had no partner as registers:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate
   u_kernel.g_row[0].u_row_gate.u_icg_group0, ...
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers

Taking the spare cells out of the netlist did not change that. With the
clock gates compared as enables both levels prove equal with the spares in,
and the damaged-netlist case gives exit 1 at the top as well as in the
partition (``tools/README.rst``).

The partition's load at the top (``signoff/hge_top_load.toml``) was stale
against the new partition (191.7 mW, up from 190.7 mW) and was generated
again.

3 Trial figures
===============

The partition's whole sign-off run passed every check but ``record``,
which compares with release-7's recorded figures (cell area 8,687.7 against
8,492.8 um2, setup slack +53.3 against +19.7 ps). The top's partial run
passed every check that it ran but ``levels``, which reads the partition's
trial verdict, and ``goals``, whose figures come from the bench that was
left out. The figures against release-7 are given in the following table.

==============================  =================  =================
Figure                          release-7          spares-1 trial
==============================  =================  =================
Partition setup / hold          +19.7 / +16.3 ps   +53.3 / +15.8 ps
Top setup / hold                +25.9 / +8.0 ps    +21.1 / +7.4 ps
Flat setup, SS / hold, FF       +19.6 / +10.2 ps   +22.0 / +9.5 ps
Port-path hold margin, FF       77.5 ps            81.1 ps
Skew over both levels, SS       83.6 ps            93.2 ps
Insertion delay, SS             486.2 ps           495.2 ps
Partition taps, SS              2.4 ps             3.9 ps
Hold buffers, top / partition   1.6 / 4.7%         4.4 / 4.8%
SLVT cells, top / partition     11.9 / 13.7%       11.2 / 19.5%
Cell area, top / partition      4,830 / 8,493 um2  5,094 / 8,688 um2
Power, top / partition          302.2 / 190.7 mW   302.6 / 191.7 mW
IR drop, top / partition        1.25 / 0.76%       1.25 / 0.67%
Channel's busiest row, grt      80.1%              82.1%
==============================  =================  =================

Every margin that release 1.3 is held to stays within 5 ps; the top's setup
slack falls 4.8 ps. The top's hold buffers rise from 1.6 to 4.4% of its
cell area: two of the kernel macros now lead their registers by 4.0 and
4.5 ps at FF (29.4 and 30.5 ps in release-7), since the clock gate copies
of the kernel rows fell into other groups with other delay chains, so hold
repair buffered their inputs (1,581 buffers of 104.8 um2 in shift mode for
171 endpoints, worst -15.5 ps at ``u_kernel.g_mem[0]...wd_in[78]``, against
159 in release-7). The figure stays under the 7% limit.

4 After the review
==================

A review of the plan (design review, section 6) found the four groups of the
merged frame register and APB block at the centre of both, 60.7 um from
``u_apb.apb_state[0]``, where a fix found 6 free spare flops within 40 um.
The bridge now has three groups at its own registers and the frame
registers two, and the spare check holds every register of both to 40 free
gates and 8 free flops within 40 um. The partition's groups did not change,
and its routed DEF is the same by checksum as in the first trial.

Adding an SLVT NAND2x1 and INVx2 to every group, for fixes on paths of
little slack, moved the top's placement enough to stop its grt stage:

.. code-block:: text

   kernel channel: busiest row y 157.32 um, use 85.9% of derated vertical tracks (limit 85%)

Without them the same flow gives 81.8% there, so the groups stay in the
regular flavour. Cover and density groups now stand in the kernel channel
only where no bin outside it reaches the register. That left the plan as it
was (four groups in the channel, all needed for reach), so its effect in
this layout is nil. The second trial's flow figures, against the first:

==============================  ===============  ===============
Figure (flow reports)           First trial      Second trial
==============================  ===============  ===============
Top setup, SS / hold, FF        +16.4 / +7.5 ps  +15.7 / +7.9 ps
Partition setup, SS             +47.9 ps         +47.9 ps
Partition taps, SS spread       2.4 ps           3.0 ps
Channel's busiest row, grt      82.1%            81.8%
Top hold buffers                3,410            3,404
APB bridge, fewest free flops   2                8
==============================  ===============  ===============

The sign-off figures of this layout are those of run record release-8,
which builds the same commit.
