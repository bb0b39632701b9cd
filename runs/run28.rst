.. ----------------------------------------------------------------------
.. run28.rst   Run 28 of rev A: rebuilt from an empty build folder without swap
.. ----------------------------------------------------------------------

==========================================
Run record: run 28, rev A
==========================================

1 What ran
==========

Run 28 builds rev A again from an empty build folder, by ``make gds
views`` started on commit ``b5a746e`` (the flow of run 27; the commits
after it up to this record change the memory check, the pending list and
documents, none of the stages' inputs), on a machine of the same kind as
runs 25 to 27: 15 cores, 47.2 GiB of RAM by ``/proc/meminfo`` and no swap.
It started at 20:13 UTC on 2026-12-27. Its memory was read every 30 s
(available memory and the three largest processes). CI of a clean clone and
three sign-off runs (section 4) shared the machine with it up to 20:55.

2 Figures by stage
==================

Setup is at the slow corner and hold at the fast corner, from the stage
reports of run 28, against run 26 (runs/run26.rst, section 2), whose
synthesis to detailed routing run 27 carried on.

==============  ========  =======  =============  ===========  ==========================================
Stage           Setup ps  Hold ps  Run 26         Time         Other
==============  ========  =======  =============  ===========  ==========================================
Synthesis       \-        \-       \-             6 min 44 s   beside CI
Placement       +10.0     \-       +10.0          18 min 31 s  54,654 logic cells, 15.1% SLVT
Tree            -60.9     +4.9     -60.9, +4.9    12 min 47 s  1,617 clock and 5,098 hold buffers
Global route    -170.3    -33.0    -170.3, -33.0  \-           before repair, no overflow
Global route    -5.3      +5.0     -5.3, +5.0     29 min 4 s   after repair, TNS -15.2 ps (run 26: -15.2)
Detailed route  \-        \-       \-             3 h 46 min   0 router markers after the 6th iteration,
                                                               938,286 um after the first pass (run 26's
                                                               figure), 936,324 um at the end
==============  ========  =======  =============  ===========  ==========================================

The detailed route ran from 21:25 to 01:12 UTC, 3 h 38 min of it in the
router at 12 threads (40 h 49 min of processor time), against 1 h 58 min in
run 26. It left 23,836 router markers after the first pass, then 3,330,
1,857, 59, 11, 11 and 0 after the 6th iteration. The 938,286 um that run
26's record gives is the router's wire length after its first pass, which
run 28's router printed too. Run 26's database is no longer on hand, so the
two routes were not compared file by file; the ECO stage's reading of run
28's routed database (section 5) equals start 27e's of run 26's on every
figure. The machine is another of the same kind (its processors read as
2.0 GHz Xeon); those of run 26's machine were not recorded, and why the
route took longer was not found.

3 Memory without swap
=====================

The least available memory from synthesis to global routing was 11.5 GiB,
at 20:42 UTC, with CI and the ``rtl`` run of section 4 beside the
placement. In the detailed route it was 12.3 GiB (23:15 UTC), with the
router's process at 34.2 GB; the router's own peak was 35,138.6 MB. No
process was killed for memory.

4 Sign-off runs beside it
=========================

The sign-off's ``rtl`` check was run alone at ``-j 1`` (``signoff run
signoff/talus.toml --only rtl -j 1``) on a copy of the repository whose
final database was run 28's scan database (``4_scan.odb``, scan flops in
place and no chains stitched), to read its memory where no swap is added.
It passed (6 of 6 items, compared with scan_en and scan_mode at 0) in
1,718 s. The sum of the resident memory of its processes, read every 5 s,
peaked at 31.2 GB: ``signoff`` at 14.5 GB beside one Yosys process of
16.7 GB. After Yosys ended, ``signoff`` alone grew to 21.9 GB. These are
figures of one check on a database without the tree and the route, not of
a whole sign-off run.

The rev B port budgets were tried a thirteenth time in two early runs on
the same scan database (signoff/pending, row ``revb_port_budgets``): the
sdc check passed 23 of 23 items with the 0.900 ns trial entry ahead of the
limits and 22 of 23 with it in a copy of the limits file, as before.

5 ECO stage
===========

The ECO stage started at 01:12 UTC on 2026-12-28 on this detailed route.
Its reading of the routed database on its own extraction
(``9_eco_summary.txt``) is that of run 27's starts on run 26's route
(runs/run27.rst, sections 4 and 7): -21.4 ps of setup, TNS -120.0 ps,
-4.5 ps of hold, 5 slew and capacitance misses and the worst port register,
the tail of scan chain 11, at -64.2 ps. As in start 27e, its 50 SLVT swaps
left -6.8 ps and its 2 hold swaps were kept, and it balanced the same six
chain ends and gave the same 11 capture clock pins a buffer of their own.
The stage was in its route when the session that ran it ended. It was run
again from its start on 2026-12-28 (02:31 UTC, same inputs) and stopped at
03:49 UTC, in the route's first iteration, when the ECO stages were changed
for the port-register spread (run 29, runs/run29.rst). ECO rounds 2 and 3,
the final stage and the views of run 28 did not run, so run 27 has not been
rebuilt in full.

6 Port registers on the routed database
=======================================

The clock arrivals of the functional port registers (those of
``check_clocks``) were read on run 28's routed database with the ECO
stage's extraction (``9_eco_before.spef``), in a session of their own,
against the mean arrival of the 9,350 registers: 406.9 ps at SS and
262.9 ps at FF. The 917 registers spread from -32.0 to +47.8 ps at SS and
from -14.8 to +36.5 ps at FF. Every one beyond 30 ps hung on a leaf driven
by one of the clock tree stage's late-register buffers
(``clkbuf_port_late1`` to ``28``, BUFx4), which that stage adds to move
late port registers up, judged on placement wires:

=================================  ========================================  ==============  ================
Net feeding the buffers            Buffers (registers)                       First input     Worst register
=================================  ========================================  ==============  ================
``clknet_0_clk_free_0_0``          late1 to 3 (redirect target)              -23.5/-8.5 ps   45.4 ps at SS
fetch queue entry 0, split15       late6, 11, 12, 14 (entry 0 stored)        +12.4/+4.0 ps   47.8 ps at SS
fetch queue entry 0, split10       late4, 5, 9, 13 (entry 0 stored)          -5.8/-6.3 ps    29.0 ps at SS
``clknet_1_0__leaf_clk_free_1_2``  late15, 16, 18 to 28 (refill hold)        -30.8/+1.4 ps   36.5 ps at FF
=================================  ========================================  ==============  ================

The table gives the buffers whose registers pass 25 ps; late7, 8 and 10
(under split7 and split11) stay within 22.7 ps. The first input is the
arrival at the first buffer's input, SS/FF, from the mean.

The early side is set by the realigner's position registers (-30.1 to
-32.0 ps at SS), which the ECO stage's skew buffers move later. Run 27's
ECO stages ran on this route (run 26's) and held the port registers only
to 50 ps; its ``check_clocks`` figures (46.8 and 36.6 ps) lie within
1.0 ps of this spread.
