.. ----------------------------------------------------------------------
.. run29.rst   Run 29 of rev A: the ECO stages with the port-register resize on run 28's route
.. ----------------------------------------------------------------------

==========================================
Run record: run 29, rev A
==========================================

1 What ran
==========

Run 29 is the ECO stages, the final stage and the views of commit
``30e359a`` on run 28's detailed route (runs/run28.rst), which is run 26's,
by ``make gds views`` in the repository's build folder, on the machine of
run 28 (15 cores, 47.2 GiB of RAM, no swap). Synthesis to detailed routing
were not run again: their content stamps matched. It started at 03:49 UTC
on 2026-12-28. Against run 27's ECO stages (commit ``76543b2``), the ECO
stages of ``30e359a``:

- resize the clock tree stage's late-register buffers that drive
  functional port registers beyond 25 ps, by the net that feeds them
  (``eco_ports::resize_leaves``);
- hold the functional port registers to 25 ps of the mean in the balance,
  and the scan chain ends to 50 ps as before, and put back a register moved
  up that comes out farther from the mean;
- let a skew buffer take a functional port register to 30 ps at most
  (45 ps before), judged on the later of the two corners;
- run ECO round 2 also on a functional port register beyond 30 ps.

Section 6 of runs/run28.rst gives the port-register arrivals on the routed
database that these steps work on.

2 ECO stage: port registers
===========================

The stage read the routed database as runs 27 and 28 did (-21.4 ps of
setup, TNS -120.0 ps, -4.5 ps of hold, 5 slew and capacitance misses), and
its 50 SLVT swaps left -6.8 ps and its two hold swaps were kept, as there.
Its port-register steps, from ``9_eco_summary.txt``, with the offsets timed
on the extracted wires and the moved registers without their new wires:

======================================  ============  =================  ================
Net feeding the late buffers            Buffers       Before             After resize
======================================  ============  =================  ================
``clknet_0_clk_free_0_0``               3 to BUFx6f   45.4 ps            25.5 ps
fetch queue entry 0, split10            4 to BUFx6f   29.0 ps            18.5 ps
fetch queue entry 0, split15            4 to BUFx6f   47.8 ps            38.1 ps
``clknet_1_0__leaf_clk_free_1_2``       13 to BUFx6f  36.5 ps            29.0 ps
======================================  ============  =================  ================

The worst is over the functional port registers below each net, at either
corner. The balance then moved the 35 fetch queue registers under split15
up (from +35.3 to +38.4 ps at SS to +16.4 ps at SS and +5.5 ps at FF), put
back the 35
refill, redirect and realigner registers whose move came out 39 to 42 ps
early, gave the realigner's three early position registers (-30 to -32 ps)
and the tail of chain 11 a clock buffer each, and moved the five late chain
ends up as in run 27. The skew step gave 8 capture clock pins a buffer (run
27: 11): position[0] and [2], which had skew buffers in run 27, had the
balance's early buffers here, and
``u_realign.u_gate.u_icg_split407`` was left, its launched paths at
56.8 ps against the 60 ps headroom. The stage's repair then added 33 slew
buffers and 321 hold buffers (246 hold endpoints, worst -24.0 ps at a scan
input): 366 cells added and 25 resized in all, 745 nets touched.

3 ECO stage after its route, and ECO round 2
============================================

The stage took up the wires of 67,651 nets and routed them again along the
kept guides at the route stage's thread count, as in run 27. The router's
passes left 23,959, 3,384, 1,895, 57, 7, 7 and 0 markers (run 28's
detailed route: 23,836, 3,330, 1,857, 59, 11, 11 and 0) in 4 h 18 min; its
process peaked at 40.3 GB (run 28's detailed route: 35.1 GB), with 7.6 GiB
of the machine's memory left at the least and no swap. The stage took
4 h 35 min in all (03:49 to 08:24 UTC). From ``9_eco_summary.txt``:

========================================  ===========  ===========
Reading                                   After route  After swaps
========================================  ===========  ===========
Worst setup, SS                           -0.8 ps      -0.8 ps
Worst hold, FF                            -4.1 ps      -4.1 ps
Slew and capacitance misses               4            0
Worst port register (chain 8's end)       48.0 ps      48.0 ps
Router markers                            0            0
========================================  ===========  ===========

In all the stage added 366 cells, resized 25, swapped 51 to SLVT and 4 for
hold. The worst port register is a scan chain end
(``u_line_pair.lp_data[19]_reg``, +48.0 ps at SS), under the 50 ps of the
chain ends. ECO round 2 read the same database on its own extraction at
+0.3 ps of setup and -4.1 ps of hold, with no slew or capacitance miss,
no port register beyond 55 ps and no functional one beyond 30 ps, and
copied it unchanged.

The functional port registers were read on that extraction
(``9_eco_slew_before.spef``) as in section 6 of runs/run28.rst, in a
session of their own: the 917 registers lie from -22.8 to +29.9 ps of the
mean at SS and from -11.0 to +27.7 ps at FF. The latest at SS are the fetch
queue registers that the balance moved up (+16.4 ps without their new
wires, +29.2 to +29.9 ps on them); the latest at FF are refill registers
behind the resized buffers (+27.7 ps). This is not ``check_clocks``, which
reads the final database.

4 ECO round 3, final stage, views and check_clocks
===================================================

ECO round 3 (08:30 to 09:14 UTC, 44 min) swapped 16 cells to faster twins
in its first setup pass, which left the worst setup at +0.3 ps (a second
pass found no cell to swap on the 11 cells of paths under 5 ps), and made
17 threshold swaps for hold, which took hold from -4.1 to +2.0 ps. The
final stage (5 min 34 s) read +0.3 ps of setup and +2.0 ps of hold, no
negative slack, 0 router violations, and the worst port register at
48.0 ps (chain 8's end). The views took 17 s, and 1 min 55 s to 2 min 3 s
for each corner's timing model. Against views/reva (run 27), the abstract
is the same and the three timing models differ (1,154 to 1,283 entries).

``make check-clocks`` on run 29's final database and its final SPEF
(09:23 UTC) passes: the 917 functional port registers of clk lie within
29.9 ps of the mean arrival at SS (-22.8 to +29.9 ps, mean 406.6 ps) and
27.7 ps at FF (-11.0 to +27.7 ps, mean 262.6 ps), against run 27's 46.8
and 36.6 ps; the 34 of hclk within 1.0 ps. The margin at SS is 0.1 ps, set
by the fetch queue registers that the balance moved up.

5 What is not known yet
=======================

The sign-off of this database was started at 09:28 UTC (``make
signoff-reva``, ``-j 1``) and had not ended at 10:16 UTC, when this record
was last written; the session's end stops it. By then ``lock``, ``size``,
``structure``, ``design``, ``equiv`` (830 s), ``placement`` (1,052 s),
``grid`` (2,452 s) and ``lvs`` (2,816 s) had passed, ``frozen`` and
``antenna`` had nothing to judge, and ``rebuilt`` had failed (1 of 4 items),
as it must until views/reva holds run 29's views. The slack, clocks,
electrical, drc, gatesim and remaining checks had not reported, and its
peak memory was not read to its end (``signoff`` at 25.1 GB at 10:16 UTC,
20.4 GiB left). With +0.3 ps of setup in the flow's own reading, against
+9.3 ps in run 27, whether the sign-off's slack check passes is not known.
Rev B has not been laid out on it.
