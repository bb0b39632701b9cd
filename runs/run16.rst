.. ----------------------------------------------------------------------
.. run16.rst   Run 16 of rev A, from an empty build folder
.. ----------------------------------------------------------------------

==========================================
Run record: run 16, rev A
==========================================

1 What ran
==========

Run 16 is the flow of commit ``cfdb4e1`` (flow files equal to
``10e0bd0``) run by ``make final`` from an empty build folder, synthesis
included, on a 15-core, 48 GB machine. Against run 15 it carries the two
fixes for the slew pins that run 15 left open:

- the placement stage gives each tie load a tie cell of its own after
  global placement (``repair_tie_fanout``);
- the ECO stage swaps the driver of a pin over the slew limit to SLVT on
  the extracted new wires (``electrical_swaps``).

Stage times: synthesis 6 min, floorplan to scan 2 min, placement 8 min,
stitch 2 min, clock tree 7 min, global route and repair 10 min, detailed
route 1 h 19 min at 12 threads, ECO stage 1 h 26 min, final stage 1 min.

2 Figures by stage
==================

Setup is at the slow corner and hold at the fast corner, from the stage
reports and logs of run 16.

==================  ==========  ==========  ==========================================
Stage               Setup ps    Hold ps     Other
==================  ==========  ==========  ==========================================
Placement           +10.2       \-          50 tie-low and 3 tie-high cells added
Tree                -28.1       +2.6        4,875 hold buffers; port offsets -30.4
                                            to +44.0 (slow), -13.9 to +48.1 (fast)
Global route        -143.0      -8.8        before repair, no overflow
Global route        +5.6        +4.8        after repair (run 15: -3.8 and +2.5)
Detailed route      \-          \-          0 router markers after the 6th
                                            iteration, peak 35.1 GB
ECO, extracted      -12.3       -4.9        routed database before the ECO
ECO                 +1.2        -4.9        after 86 SLVT swaps and 8 hold swaps
ECO route           +1.0        -2.6        after 27 slew buffers on 21 nets, 179
                                            hold buffers and 1 resize (206 cells
                                            added), every signal wire routed again:
                                            0 markers, 1 h 18 min, peak 38.0 GB
ECO, new wires      +1.0        +1.4        after 4 hold swaps and 1 driver swap;
                                            3 slew misses with the scan case lifted
Final, extracted    +1.0        +1.4        3 pins over the 0.32 ns slew limit
==================  ==========  ==========  ==========================================

The tie-low net of run 15 (one TIELOx1 on 34 pins) is gone: no tie pin is
over the limit in the final stage's report or in the sign-off's
``electrical`` check below.

3 The three scan-enable pins
============================

The final stage reported, and the sign-off confirmed, three pins over the
0.32 ns limit in both modes at every corner:

=====================================================  ========  ========  ========
Pin                                                    SS ps     TT ps     FF ps
=====================================================  ========  ========  ========
``u_line_queue.g_entry[0].u_gate.u_icg_split131/SE``   351.5     349.1     350.4
``u_line_queue.g_entry[0].u_gate.u_icg_split130/SE``   350.9     348.5     349.7
``u_line_queue.g_entry[0].u_gate.u_icg_split129/SE``   347.5     \-        \-
=====================================================  ========  ========  ========

(SS from the final stage's report, the other figures from the sign-off's
``electrical`` check; it names the two worst pins of each corner.)

They share net ``net16032``: a repair buffer ``wire16033`` (BUFx16f) at
y = 121.5 um drives the SE pins of nine clock-gate copies of
``u_line_queue.g_entry[0]``, which lie from y = 128 to y = 286 um, so the
three failing pins are the farthest, about 165 um north of the driver.
The ECO stage's ``repair_design`` judged the wires of the detailed route
stage, and the ECO route then routed every signal wire again. On the new
wires the ECO's ``electrical_swaps`` moved the buffer to SLVT, which was not
enough, and a BUFx16f is the largest buffer, so no swap that leaves the
wires alone can mend the net.

4 Sign-off of the run 16 database
=================================

``make signoff-reva SIGNOFF_FLAGS=--record`` on commit ``bb4850c`` (flow
of run 16) ran the views and ``signoff run`` at ``-j 6``. The run was killed
for memory 19 minutes in and gave no verdict: the kernel killed one of the
``rtl`` check's Yosys processes (16.5 GB) and then ``signoff`` itself
(19.2 GB), with nothing else running on the machine. The checks that had
ended by then printed:

- passed: lock, size, placement, structure, design, grid, crossings,
  equiv, lvs, parasitics, slack (39 of 39 items) and corners;
- ``electrical``: open on the three pins above (the pending row of run 15
  matched it by name pattern, not by cause);
- ``rebuilt``: failed, because views/reva still held run 15's models while
  the build held run 16's.

The own checks then ran: ``scan_shift`` passed (16 chains, 9,384 flops),
``reset_xcheck`` passed, ``check_targets`` failed only because the killed
run wrote no report for its bench figure (utilization 47.9%, aspect
1.600, SLVT 15.8% of 63,128 cells and every pin edge passed), and
``check_clocks`` failed with the clk port registers within 40.0 ps (slow)
and 32.9 ps (fast) of the mean against 30 ps (insertion 423.0 and
267.2 ps).

5 ECO round 2
=============

A stage after the ECO (``flow/eco_slew.tcl``, ``make eco-slew``) mends
such nets on the ECO's extracted wires: ``repair_design`` with the scan
case lifted, the new buffers legalized with every other cell locked, and
the block routed again. On run 16 it added 3 buffers on 4 nets, 6 touched
nets in all, with setup +1.0 ps and hold +1.4 ps on the extracted wires
before the route.

Its first version routed the touched nets alone. Before the route, the
nets that would stop the router with DRT-1231 were to be found by tries in
OpenROAD sessions of their own, each from a copy of the database
(``flow/eco_probe.tcl``), since run 15's in-session retries had started
from the failed router's state. The first try stopped after 18 minutes,
in the router's first pass, on ``u_line_queue.g_entry[0].data[453]_reg/SE``
(net ``net15899``), a flop at (154.4, 102.9) um, far from the three new
buffers at the north-west. So a session of its own does not give the old
wires their access points back, and the pins that fail are not only those
next to changed cells. At about 18 minutes for each pin found, the probes
were stopped in their second try. The probes stay in the flow as the
setting ``ECO_SLEW_SCOPE=touched``; the default, ``all``, takes up every
signal wire and routes the block again along the kept guides, as the ECO
stage does.

The round with ``ECO_SLEW_SCOPE=all`` (commit ``5076916``) found 4 slew
violations with the scan case lifted, inserted 3 buffers on 4 nets, took
up the wires of 67,002 nets and routed the block again: 0 markers after
the 7th iteration, in about 1 h 20 min at 12 threads. The final stage's
extraction then gave:

==================  ==========  ==========  ==========================================
Stage               Setup ps    Hold ps     Other
==================  ==========  ==========  ==========================================
Round 2, final      +8.3        +0.2        0 router markers; the three SE pins at
                                            336.0, 335.4 and 332.3 ps at SS (351.5,
                                            350.9 and 347.5 before)
==================  ==========  ==========  ==========================================

The round eased the three pins by about 15 ps but left them over the
limit. ``repair_design`` ran after ``global_route -start_incremental`` and
warned that it had no estimated parasitics (EST-0027): the nets of the new
buffers were timed without wires, so it judged the split repaired where the
extracted wires then read 336 ps. The next attempt is to give the new nets
estimated parasitics (``estimate_parasitics -placement`` with the route
stage's wire RC) before the repair judges them, or to split the far loads
of the net by hand with ``insert_buffer -load_pins`` at their centre.

6 Sign-off of the final database
================================

``make signoff-reva SIGNOFF_FLAGS=--record`` at ``-j 3`` on commit
``5076916``, with views/reva renewed from the final database, was also
killed for memory, 10 minutes in: ``signoff`` held 18 GB beside three Yosys
processes of 11, 7 and 7 GB. Before that it passed lock, rebuilt (4 of 4),
size, placement, structure, design, grid, crossings, lvs (7 of 7) and
equiv (6 of 6). The other checks were then run as one partial run
(``signoff run signoff/talus.toml --only ... -j 3 --record``, so no
verdict), in which ``signoff`` grew to 26 GB. What it printed by the time
this record was written, 62 minutes in:

- passed: parasitics, slack (39 of 39 items, setup and hold in both modes
  at every corner), corners, coverage, bench (16 of 16), rtl (6 of 6),
  macros (11 of 11), power (4 of 4), clocks (16 of 16), routing (6 of 6)
  and gatesim (24 of 24), mutants (2 of 2) and drc (3 of 3); levels and
  faults had nothing to judge; setup +8.3 ps, hold +0.22 ps and power
  145.0 mW are its figures, which it wrote to runs/signoff.csv (record,
  12 figures, not compared);
- ``electrical``: open, 7 of 13 items, on the three SE pins alone (0.336,
  0.3354 ns at SS; 0.3336, 0.3331 ns at TT; 0.3348, 0.3343 ns at FF for
  the two worst);
- ir passed (2 of 2, static, at the 152 feed points of each rail);
- goals: an error, because the die area figure comes from a check that
  this partial run left out (the first, killed run had passed size and
  placement); the partial run ended ``SIGNOFF FAIL`` on that error, with
  electrical open.

No sign-off verdict of run 16 exists. The own checks ran on the final
database: ``scan_shift`` and ``reset_xcheck`` passed, ``check_targets``
passed (SLVT 15.8% of 63,131 cells), and ``check_clocks`` failed with the
clk port registers within 40.3 ps (slow) and 32.7 ps (fast) of the mean.
