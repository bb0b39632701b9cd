.. ----------------------------------------------------------------------
.. run27.rst   Run 27 of rev A: the ECO stages again on run 26's route
.. ----------------------------------------------------------------------

==========================================
Run record: run 27, rev A
==========================================

1 What ran
==========

Run 27 is the ECO stages, the final stage and the views again on run 26's
detailed route (runs/run26.rst), by ``make gds views`` in the repository's
build folder, on the 15-core, 48 GB machine of runs 25 and 26 with its
40 GB swap file. Synthesis to detailed routing were not run again: their
content stamps matched, so ``8_route.odb`` is run 26's. The ECO stage was
started five times on 2026-12-27, each time on a flow that the start
before it had shown wrong:

=====  ===========  ===========  ==================================================
Start  Commit       UTC          End
=====  ===========  ===========  ==================================================
27a    ``0080253``  05:16-05:57  stopped in its route, once its swaps had left
                                 -6.8 ps on paths with no cell left to swap
                                 (section 2)
27b    ``9fa8745``  05:57-08:02  the ECO stage ended at -22.7 ps of setup
                                 (section 4); ECO round 2 was stopped in its
                                 route
27c    ``abfb961``  08:22-11:31  the ECO stage ended at +6.3 ps of setup with the
                                 worst port register at 58.8 ps (section 6); ECO
                                 round 2 was stopped twice
27d    ``4d35a7c``  11:33-11:49  stopped by an error of the new clock cell test
                                 on the top instance (section 6)
27e    ``c786409``  from 11:52   section 7
=====  ===========  ===========  ==================================================

Against run 26's flow (commit ``8da979f``), all five read the routed
database's extraction ahead of the functional SDC (``flow/routed.tcl``,
commit ``3b32859``), so that the port budgets' reference register is picked
on the extracted wires (runs/run26.rst, section 6), balance the port
registers with the scan chain ends among them (``flow/eco_ports.tcl``,
section 3), stop the ECO stage's swaps on its new wires at +5 ps instead of
0, and have ECO round 3 swap to faster twins until setup reaches 5 ps before
its hold swaps (``eco_swap::mend_setup``). Start 27b also cut long wires of
the failing setup paths and raised the ECO stage's slew margin from 10% to
20%; start 27c does neither and delays the capture clocks of the failing
paths instead (``flow/eco_skew.tcl``, section 5).

2 The paths from bundle_ready
=============================

On run 26's final database, read as the new flow reads it (extraction
first, both corners), the five endpoints under 0 ps all start at
``bundle_ready`` (-6.3 ps at ``u_line_queue.free_count[2]_reg/D``, -5.2 ps
at the enable of ``u_realign.u_gate.u_icg``, then -3.8, -3.1 and -1.1 ps).
Every cell on them is already SLVT. The signal enters on the west edge at
y = 27.6 um, passes an OR3 at (33.5, 42.4) um and runs on ``net12238``
144 um east to a buffer at (142.6, 78.0) um and the line queue's logic at
about (158, 91) um; the clock gates' branch then runs back west on
``net9433`` to the gate at (26.8, 27.5) um. The two wires cost 76.6 ps and
66.4 ps in the delays of the buffers at their ends at SS. The capturing
register ``free_count[2]`` has 344 ps of setup slack on every path that it
launches, and its clock arrives 13.2 ps before the mean at SS.

Cut half way with an SLVT BUFx12f each, the two nets gained 11.8 ps at
both ``free_count`` registers and 15.2 to 15.4 ps at the two clock gates on
placement estimates of all wires (the new wires cannot be extracted before
they are routed). ``eco_swap::mend_setup`` on the same database swapped 7
cells and left the worst path at -6.3 ps (12 min), as expected where every
cell is at the fastest threshold.

3 Port registers
================

The sign-off's clocks check counts 944 port registers at SS; a session of
the flow's, with the scan chain ends added to ``port_register_names``, finds
the same 944 and the same figures on run 26's final database (-64.0 ps for
the tail of chain 11, ``u_line_queue.g_entry[2].data[463]_reg``, and
+60.4 ps for the head of chain 4, ``u_line_pair.lp_data[220]_reg``, against
a mean of 406.3 ps). Every register beyond 45 ps is a scan chain end; the
functional port registers reach +47.6 and -31.8 ps. Timed without the new
wires, a clock buffer ahead of the chain 11 tail took it to -40.3 ps, and
moving the five late chain ends up one level took them to +26.3 to
+35.2 ps; a clock buffer of their own on that net instead took off only 1
to 3 ps, since their lateness lies in the gated branch above the leaf.

4 Start 27b: wire cuts
======================

The ECO stage of start 27b (05:57 to 08:02 UTC; the route of every signal
wire took about 1 h 40 min) read the routed database as section 2
describes: -21.4 ps of setup (TNS -120.0 ps), -4.5 ps of hold, 5 slew and
capacitance misses and the port registers of section 3 (chain 11's tail at
-64.2 ps). Its 50 SLVT swaps left -6.8 ps. It balanced the six chain ends
(the same moves as in section 3), cut ``net12238`` and ``net9433``, and
``repair_design`` at a 20% slew margin inserted 108 buffers in 68 nets
(33 in 26 at 10% in run 26); with 145 hold buffers it added 256 cells. Its
report after the route and the swaps on the new wires (``9_eco_summary.txt``):

=====================================  ==========
After the ECO, extracted
=====================================  ==========
worst setup slack                      -22.7 ps
total negative setup slack             -167.1 ps
worst hold slack                       -3.4 ps
slew and capacitance misses            10
worst port register offset             47.7 ps
router markers                         0
=====================================  ==========

The port registers were within 48.1 ps after the route, every chain end
among them. The setup misses, timed on the stage's database and extraction
in a session of their own:

- The clock gates of the realigner from ``bundle_ready``: -23.4 ps at
  ``u_realign.u_gate.u_icg``, -20.1, -18.4 and -17.9 ps at splits 407, 408
  and 401. The cut of ``net12238`` took the delay from ``place12238`` to
  ``place12237``'s output from 104.1 to 100.2 ps, and the cut of
  ``net9433`` took the delay from ``place9433`` to ``wire16883``'s output
  from 86.9 to 108.0 ps: the new buffer added more than the shorter wires
  saved. The reference register also arrived 4.3 ps later at SS
  (``u_fetch_queue.g_entry[2].stored[489]_reg``, 437.8 ps).
- Registers of the line pair on the hit path from the tag macros:
  ``u_line_pair.lp_data[707]_reg`` -17.2 ps, ``[337]`` -16.7 ps, ``[195]``
  -13.6 ps and others down to -4.4 ps, with 87.4 and 123.4 ps in two
  buffered stages of the hit's fan-out. No such path missed in run 26; which
  of the 108 slew buffers or the other changes moved them was not traced.
- ``u_line_queue.free_count[2]_reg`` -5.8 ps.

The 10 slew misses are the scan-enable pins of ten of the line pair's clock
gates (``u_line_pair.u_pair_gate.u_icg_split89`` 343.9 ps against 320 ps and
nine more), the net that ECO round 2 cut in run 26, so the 20% margin did
not reach it. The hold misses are write data pins of one data macro
(``u_data_col3.g_way[0].u_data.u_macro/wd_in[129]`` -3.4 ps). ECO round 2
started at 08:02 and was stopped in its route, since its cuts would have
followed the same rule.

5 Useful skew
=============

Each failing path of section 4 ends at a register or clock gate whose
launched paths have slack to spare (timed on start 27b's ECO database):

=========================================  ==========  ==================  ============
Capture clock pin                          Registers   Launched paths, ps  Hold at D, ps
=========================================  ==========  ==================  ============
``u_realign.u_gate.u_icg``                 37          116.9               10.6
``u_realign.u_gate.u_icg_split407``        38          81.8                7.8
``u_realign.u_gate.u_icg_split408``        38          612.6               7.3
``u_realign.u_gate.u_icg_split401``        38          629.7               5.6
``u_line_queue.free_count[2]_reg``         1           368.1               56.1
``u_line_queue.free_count[3]_reg``         1           447.9               37.1
=========================================  ==========  ==================  ============

``flow/eco_skew.tcl`` (commit ``abfb961``) gives each capture clock pin of a
setup path under 5 ps a BUFx4 of its own between its clock net and the pin,
when every path launched behind the pin keeps at least 60 ps and no port
register behind it would pass 45 ps of the mean, at most 20 pins, worst
first. On start 27b's ECO database, timed without the new wires, it took 20
pins (the four clock gates above and ``u_realign.u_gate.u_icg_split402``,
both ``free_count`` registers and 13 registers of the line pair), and setup
went from -23.4 to -0.8 ps and hold from -3.4 to -8.3 ps (scan inputs of the
realigner's registers behind the delayed gates), which the ECO stage's hold
repair, run after it, is there to take. The wire cuts and the 20% slew
margin were taken out of the flow.

6 Start 27c
===========

Start 27c ran ``make gds views`` on commit ``abfb961`` from 08:22 UTC. Its
ECO stage ended at 10:44 UTC (2 h 22 min, the route of every signal wire
from about 08:38 to 10:40, 0 markers after the last iteration). Before its
route it found what start 27b found (-21.4 ps, 50 SLVT swaps to -6.8 ps),
balanced the same six chain ends and gave 11 capture clock pins a buffer
of their own: ``u_line_queue.free_count[2]`` and ``[3]``, the realigner's
clock gate ``u_icg`` and its splits 401, 407 and 408,
``u_realign.position[0]`` and ``[2]``, ``u_boundary.word[3]``,
``u_realign.align_ops[182]`` and the fetch queue's gate split 20 (launched
paths behind them at 64.2 to 957.1 ps). ``repair_design`` inserted 33
buffers in 26 nets and the hold repair 203 buffers (248 cells added in
all). Its report (``9_eco_summary.txt``):

============================  ==================  =================
Extracted                     After the route     After the swaps
============================  ==================  =================
worst setup slack             +3.8 ps             +8.9 ps
total negative setup slack    0                   0
worst hold slack              -1.1 ps             -1.1 ps
slew and capacitance misses   0                   0
worst port register offset    48.1 ps             58.8 ps
router markers                0                   0
============================  ==================  =================

Both columns are read on the same extraction in the same session. Between
them the stage's hold swaps on the new wires kept two cells, the clock
tree's trunk buffers ``delaybuf_55_clk`` and ``delaybuf_59_clk``, which
they moved from LVT to RVT. A hold path's pins run on from its launch
register into the clock tree, and the swaps kept out only cells named
``clk*``, which these delay buffers of the tree builder are not. Every
register behind the two buffers then arrived later, the head of scan chain
8 (``u_line_pair.lp_data[19]_reg``) by 10.7 ps at SS, which took it from
+48.1 to +58.8 ps, level with the sign-off's bar. ECO round 2, which
started at 10:44, extracted the same database again and read it in a
session of its own with the extraction ahead of the SDC: setup +6.3 ps,
hold -1.1 ps, no slew or capacitance miss, and the same +58.8 ps (+29.8 ps
at FF). The ECO stage's +8.9 ps of setup lies 2.6 ps above that reading;
the ECO session had read its SDC, which picks the port budgets' reference
register, before its edits, which may account for it, but that was not
traced. Round 2 began to balance the port registers over 55 ps and was
stopped at 10:49 UTC, before its route. Started again at 11:19 UTC, it was
stopped at 11:31 UTC in its route, once the cause below was found.

The ECO database and its extraction, read in a session of their own
(extraction ahead of the SDC), with the two buffers put back to LVT:

==================================  ==========  ==========  ==========================
Database                            Setup       Hold        Worst port register (SS)
==================================  ==========  ==========  ==========================
As the ECO stage wrote it           +6.3 ps     -1.1 ps     +58.8 ps
``delaybuf_55_clk`` back to LVT     +6.3 ps     -1.1 ps     +51.7 ps
Both back to LVT                    +7.0 ps     -1.1 ps     +48.1 ps
==================================  ==========  ==========  ==========================

The ECO stage's threshold swaps now skip every cell that drives a net of
the clock tree, found by the net's signal type (``drives_clock`` in
``flow/eco.tcl``, commit ``4d35a7c``), as ECO round 3's swaps already did.
Start 27d, on that commit, stopped in its first hold swaps: the test asked
the top instance, whose pins are the ports, for its database instance.
Commit ``c786409`` answers 0 there; its candidate procedures were then run
on start 27c's ECO database in a session of their own before start 27e.

7 Start 27e
===========

Start 27e ran ``make gds views`` on commit ``c786409`` from 11:52 UTC. Its
ECO stage ended at 14:00 UTC (2 h 8 min). Before the route it made the
same 50 SLVT swaps and the same 2 hold swaps of data cells as start 27c,
balanced the same six chain ends and gave the same 11 capture clock pins a
buffer of their own, and added the same 248 cells; after the route (0
markers) its hold swaps found no candidate. Its report
(``9_eco_summary.txt``) read +3.8 ps of setup, -1.1 ps of hold, no slew or
capacitance miss and the worst port register, the head of scan chain 8, at
+48.1 ps, in both columns.

ECO round 2 read the database in a session of its own (extraction ahead of
the SDC): setup +3.2 ps, hold -1.1 ps, no slew or capacitance miss and the
same +48.1 ps, under its 55 ps trigger, so it copies the database and its
extraction. Its setup lies 3.8 ps under the +7.0 ps that section 6 read
with the two buffers put back: that session had read the SDC, which picks
the port budgets' reference register, while the buffers were still RVT,
and put them back afterwards, so its reference register was picked on the
other clock tree. Round 2's reading, with the SDC read on this database, is
the one that stands. That copy path, run here for the first time, stopped the first
time with ``invoked "return" outside of a proc``, since the stage's script
runs at the top level; commit ``86d4b21`` ends the session there with
``exit``, and make went on from round 2. The same ``return`` stands in the
ECO stage's own copy path (a routed database that already meets timing),
which has not run; it was not changed, so that the ECO stage's inputs stay
those of this run.

ECO round 3 (``9_eco_hold_summary.txt``) swapped 7 cells of the paths
under 5 ps to faster twins (setup +3.2 to +9.3 ps) and 5 registers that
launch the scan-input hold misses to RVT (hold -1.1 to +2.0 ps, the 2 ps
margin; setup through each at 364.7 ps or more). The final stage's report
(``9_final_summary.txt``), both corners loaded:

=====================================  ==========
Final database, extracted
=====================================  ==========
worst setup slack                      +9.3 ps
total negative setup slack             0
worst hold slack                       +2.0 ps
worst port register offset             48.1 ps
router markers                         0
=====================================  ==========

A session with one corner loaded, as the sign-off times, read the same
final database and extraction at +9.3 ps of setup at SS
(``u_line_pair.lp_data[337]_reg/D``, on the hit path from the tag macros)
and +2.0 ps of hold at FF (``u_data_col3.g_way[0].u_data.u_macro/wd_in[96]``),
so on this database the two-corner pick of the reference register gave the
same figures. The views stage read a mean ``clk`` arrival at the registers
of 378.5 ps at SS, 297.4 ps at TT and 252.3 ps at FF (``hclk`` 47.3, 37.0
and 31.4 ps). The LEF abstract is unchanged from run 26, and the Liberty
models in ``views/reva`` are those of this run (commit ``76543b2``).

8 Sign-off
==========

``make signoff-reva SIGNOFF_FLAGS=--record`` ran on commit ``76543b2`` from
14:35 to 16:11 UTC (1 h 36 min at ``-j 2``, the machine to itself), after
make had found every stage's content stamp current. Its verdict, from
``build/talus/signoff.log``:

::

    PASS  slack        39 of 39 items passed, 2103 s
    PASS  clocks       16 of 16 items passed, 3295 s
    PASS  sdc          23 of 23 items passed, 3296 s
    PASS  routing      6 of 6 items passed, 3744 s
    PASS  mutants      2 of 2 items passed, 5532 s
    PASS  drc          3 of 3 items passed, 5680 s
    SIGNOFF PASS talus: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures (``runs/signoff.csv``, rewritten by the run): setup +9.3 ps,
hold +2.0 ps, 48,518 timed endpoints, 51,226 cells after synthesis,
9,161.3 um2 of cell area, 145.5 mW, and a static drop of 1.54% (10.8 mV)
on VDD and 1.52% (10.6 mV) on VSS, both at the way 0 tag macro of bank 0.
Coverage was 441 of 441 lines and 223 of 223 branches, and 29 of 30
mutants were caught (20 of 20 control), the survivor being mutant 21
(``rtl/talus_line_scan.sv:19``).

The own checks that ``make signoff-reva`` runs after it: ``scan_shift``
passes (16 chains, 9,385 flops), ``reset_xcheck`` passes, ``check_targets``
passes (starting utilization 47.9%, aspect 1.600, SLVT 14.1% of 64,382
cells, pin order of the three edges, 13.60 Gops/s), and ``check_clocks``
fails with ``clk`` port registers within 46.8 ps of the mean at SS and
36.6 ps at FF against 30 ps (917 registers; ``hclk`` within 1.0 ps). The
summary judged that miss against its pending row and passed.

9 What was not run
==================

The rev B I/O ECO has not run on run 27's final database, so rev B has no
layout of the present RTL and no sign-off on it. Run 27 has not been
rebuilt in a clean clone.
