.. ----------------------------------------------------------------------
.. run24.rst   Run 24: ECO route with the other nets held as special nets
.. ----------------------------------------------------------------------

===========================================================
Run record: run 24, ECO route of the touched nets
===========================================================

1 What ran
==========

Run 24 is the ECO stage (``make eco``) with a new ECO route, on run 21's
routed database (``8_route.odb``, equal byte for byte to run 16's), on the
same 15-core, 48 GB machine, at 12 router threads, and then rev A's later
stages and ``signoff`` on it. The ECO stage ran six times (24a to 24f) on
branch ``eco-touched-route`` while the route was built. 24f, on commit
``61df6f3``, ended with 0 markers; the branch was merged into main
(``66b33c5``), and ECO rounds 2 and 3, the final stage, the views and
``make signoff-reva SIGNOFF_FLAGS=--record`` ran on it (section 6).
``signoff`` failed its routing and drc checks, every marker lying between
a net that the route took up and one that it held, so main went back to
the reroute of every wire (``ba231c7``), with run 17's views and pictures.
The branch keeps the route (tip ``170fc06``).

Run 23 (runs/run23.rst) had held every other signal wire as a FIXED
regular wire. The router then still visited every net in its first two
passes (about 20 minutes each) and ended each round with the same 12 M2
markers. Run 24 holds them as special nets instead, which the router
reads as fixed shapes of their nets: it neither routes them nor computes
access points for their pins.

2 How the route works
=====================

``eco_reroute`` (flow/eco_route.tcl) takes up the touched nets, the nets
of every added, resized or moved cell, and every routable net that the
incremental global route left without a wire. Each round then runs one
detailed route in an OpenROAD session of its own
(flow/eco_route_worker.tcl) on a copy of the database:

- every signal net that has a wire is held as a special net: its wire's
  shapes (segments with their extensions, vias and patches, read with the
  wire path iterator) become special wires of the net, the wire itself is
  detached, the net and its pins are marked special, and its route guides
  are taken off, since the router reads the guides of every net;
- the stored access points are cleared (those of the masters' pins, the
  pins' preferred ones and the ports'), so that the router computes them
  for the pins of the nets that it routes;
- the nets without wire are routed (8 passes), and their wires are
  written out by name (layers, vias, pins) and written into the ECO
  session's database.

Where markers stay, the next round takes up the signal nets that they
name and every untouched signal net whose wire's box comes within 1 um of
a marker; against a clock net, which is never taken up, the ECO's cells
on the other net move two rows. Up to four rounds run. The stage fails
when it ends with a marker, when a held net comes out of a worker with a
wire of its own, or when a net that it did not take up has another wire
than at the start (compared opcode by opcode). Its summary
(``9_eco_drc_route.txt``) gives the nets taken up by cause, the nets held,
the cells moved, untouched nets rewired, markers, global-route overflow,
route time and the peak memory of the session and of the workers.

``make test-eco-route`` checks the wire handling on ``8_route.odb``
without routing. Its output on ``61df6f3``::

    test: 66799 nets held and released in 55 s, 0 wires and 0 nets otherwise differ
    test: 65943 wires written out by name and back in 23 s, 0 differ; 856 with a non-default rule refused
    test: the moved point on _01000_ is found
    test: import refuses a net that was not taken up (...)
    test: import refuses a line that it cannot read (...)
    test: release_all stops on a held net with a wire of its own (...)
    test: the marker reader refuses an unreadable line (...)
    test-eco-route: all four checks hold

The same test on a copy of the route that puts the guides back without
their pin flag (a bad input) failed its first check: "66799 nets
held and released in 52 s, 0 wires and 66799 nets otherwise differ".

3 The tries
===========

Each try ran the whole ECO stage (its edits as in runs 16, 21 to 23: 86
cells to SLVT, 206 cells added and 1 resized, 404 nets touched) and
stopped at the first fault.

===  ========================================================  ===============================================
Try  Route                                                     Result
===  ========================================================  ===============================================
24a  other nets held as special, in the ECO session            round 1: 345 markers after pass 1 (run 23:
                                                               1,175), 13 after 8 passes in 6 min 59 s
                                                               (peak 24.0 GB); then a segfault in
                                                               ``dbITerm::setAccessPoint`` while the router
                                                               stored its access points
24b  as 24a, every pin's access points computed ahead          pass 1 as slow as with FIXED wires (50% after
     (``pin_access``) and read (``-no_pin_access``)            10 min, 1,809 markers); stopped
24c  as 24a, stored access points cleared ahead                round 1: 13 markers, no crash; round 2 stopped
                                                               with DRT-0218 (guide not connected to the
                                                               design) on nets held in round 1
24d  as 24c, round 2's nets marked for the global router       the same DRT-0218
24e  as 24c, guides put back with their pin and jumper flags   the same DRT-0218
24f  each round's route in a worker session                    0 markers after round 4 (section 4)
===  ========================================================  ===============================================

Between 24e and 24f, probes on copies of the database showed where
DRT-0218 came from. The 40 nets that it named first routed without it in
a new session, on ``8_route.odb`` and on the ECO's own database, with the
access points cleared or not, and after a hold and release of every net;
in one session, a second ``detailed_route`` after a first one refused all
40 of them, with the access points cleared again or not. So the router
keeps state from one call to the next, and each route now runs in a
session of its own.

A probe on ``8_route.odb`` alone, with 294 of run 23's nets taken up and
every other net held, routed in 8 min with 4 markers, where run 23's
FIXED route took 55 min for the first round.

4 Result of 24f
===============

From ``build/talus/reports/9_eco_drc_route.txt``::

    nets taken up                                      2520
      touched                                           404
      named by or near a marker                        2116
    nets held as special for the route                66691
    cells moved off a marker                              3
    untouched nets rewired                                0
    router markers                                        0
    global-route overflow (congested gcells)              0
    detailed route time                               31 min
    time of the whole call                            32 min
    peak memory of the session                   5010268 kB
    peak memory of the route workers                25.8 GB
      round 1: 13 markers after 8 min 12 s
      round 2: 6 markers after 13 min 01 s
      round 3: 1 markers after 6 min 52 s
      round 4: 0 markers after 3 min 09 s

Round 1's 13 markers were 9 shorts and 4 spacing markers on M2, each
between a net of the ECO and a held net whose M2 wire crosses a pin that
the ECO's net must reach (two of them clock nets, against which the three
hold buffers ``hold21563``, ``hold21590`` and ``hold21639`` moved two
rows, 0.54 um). Round 2 routed those nets and their neighbours within
1 um (1,415 nets) and left 6 end-of-line markers between nets that it had
routed itself; rounds 3 and 4 took those up with their neighbours.

So of the block's 66,842 nets, 2,520 were routed again and every other
wire is the one that the detailed route stage wrote. The full reroute of
run 16 routed all 67,002 signal nets again in 1 h 18 min at a peak of
38.0 GB; this route took 31 min at a peak of 25.8 GB, and the whole ECO
stage 38 min (04:49 to 05:28 UTC on 2026-12-26), against 1 h 26 min.

Timing from ``build/talus/reports/9_eco_summary.txt`` (setup at SS in
``func``, hold at FF, extracted):

=========================================  ==========  ==========  ======================================
Point                                      Setup ps    Hold ps     Run 16 at the same point
=========================================  ==========  ==========  ======================================
Routed database, before the ECO            -12.3       -4.9        -12.3 and -4.9 (the same database)
After the ECO route, before the swaps      -10.8       -3.2        +1.0 and -2.6 (every wire routed
                                                                   again)
After the ECO's swaps on the new wires     +4.6        -2.4        +1.0 and +1.4
=========================================  ==========  ==========  ======================================

The swaps on the new wires were 8 for setup and 5 for hold (run 16: 4 and
1), 96 cells were at SLVT after them, and 3 electrical misses were left
for ECO round 2, which repairs setup and hold to a 5 ps margin and cuts
the nets over the slew limit (section 6).

5 What this does not show
=========================

- The 2,116 nets taken up near markers are untouched nets that the route
  wired again. The count of untouched nets rewired in the summary counts
  only nets that the route did not take up; the nets near markers are
  listed in the stage log ("ECO route round N nets").
- The round limit of four was reached exactly: a design change that needs
  a fifth round stops the stage with an error.
- The wires written back by name refuse a wire with a non-default rule;
  an ECO takes up no clock net, so none came.

6 Rev A on this ECO database
============================

Rev A's later stages ran on main from the ECO database of 24f:

=======================  ========  ============  ==========  ==========================================
Stage                    Commit    Time          Setup/hold  Result
=======================  ========  ============  ==========  ==========================================
ECO round 2              66b33c5   10 min 47 s   +6.3, -2.5  2 cells resized for setup, 19 hold buffers,
                                                             1 net cut (``net16032``, as in run 17); 234
                                                             nets routed again in 2 rounds (1 and 0
                                                             markers), 6 min of routing, peak 10.8 GB
ECO round 3              91230a8   1 min 50 s    +6.3, +5.0  2 flops swapped from LVT to RVT (the first
                                                             try crashed, see below)
Final stage              91230a8   1 min 43 s    +6.3, +5.0  0 router markers in its report
Views                    91230a8   2 min 44 s    \-          clk mean arrival 405.4 ps SS, 315.3 ps TT,
                                                             263.5 ps FF (run 17: 392.9, 306.1, 256.9)
=======================  ========  ============  ==========  ==========================================

ECO round 3 crashed twice on the database of round 2 (a segfault in
``sta::Path::vertex``, then an assertion in the timing graph's edge
table). It was the first round 3 with two endpoints under its margin: the
threshold swaps went on through path ends found before the first swap,
which the swap's timing update had freed. ``flow/eco_swap.tcl`` now names
the endpoints first (``91230a8``, kept on main).

``make signoff-reva SIGNOFF_FLAGS=--record`` then ran from 06:00 to
07:32 UTC, with the renewed views of rev A in the working tree (committed
as ``c260ec9`` and taken back in ``ba231c7``), and ended with::

    SIGNOFF FAIL talus (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, levels, faults, record

Its figures: setup +6.287 ps, hold +5.016 ps, 145.03 mW, wire length
924,640 um, cell area 9,063.8 um2. The two failures:

- ``routing``: 5 of 20 items passed; 869 markers of the router's checker
  in ``build/signoff/talus/routing/violations.txt``: corner spacing on M2
  to M6 (158, 440, 64, 20 and 3), end-of-line keep-out on M2 to M5 (6, 3,
  93, 45), end-of-line spacing (1, 1, 26) and three more groups;
- ``drc``: 3 of 7 items passed; in the kit's deck, on 150 of the die's
  748 windows, 52 M2.S.6 and 218 M3.S.6 (corner-to-corner spacing, 20 nm),
  21 M4.S.2 and 2 M5.S.2 (spacing, 40 nm).

Each of the 869 routing markers names two nets. Against the 2,739 nets that
the ECO stage and ECO round 2 took up (the "ECO route round N nets" lines
of their logs), 833 markers pair a net that was taken up with one that was
held, 36 pair two nets that were taken up, and none pairs two held nets.
So the router kept the corner, end-of-line and spacing rules between the
nets that it routed, mostly, but not between a net that it routed and the
special wires of a held net, and its own marker count of 0 did not show
it. The markers lie all over the block, wherever a taken-up net passes
held wires, not only at the ECO's cells.

The own checks that the target ran after it: ``scan_shift`` and
``reset_xcheck`` passed, ``check_targets`` passed (SLVT 15.8% of 63,151
cells, utilization 47.9%, aspect 1.600, every pin edge and order), and
``check_clocks`` failed with the clk port registers within 42.0 ps (slow)
and 34.2 ps (fast) of the mean against 30 ps (run 17: 39.3 and 34.1), hclk
within 1.1 ps. The target's ending, on a full run for the first time,
followed the verdicts: it printed ``signoff`` as FAIL, ``check_clocks`` as
open under its pending row, and ``signoff_summary: FAIL (1)``, and make
exited with an error.

Against run 17, which routed every wire again in both rounds:

=============================  =================================  =================================
Figure                         Run 17 (d9b0998)                   Run 24
=============================  =================================  =================================
Setup (sign-off)               +5.619 ps                          +6.287 ps
Hold at FF (sign-off)          +4.209 ps                          +5.016 ps
Slew misses after round 3      0                                  0
Cells added or resized         207 in the ECO stage, 29 in        207 in the ECO stage, 24 in
                               round 2, 1 swap in round 3         round 2, 2 swaps in round 3
Untouched nets rewired         every signal net, twice            2,301 taken up near markers (2,116
                                                                  and 185); 0 others
Wire length (sign-off)         923,211 um                         924,640 um
Router markers                 0 (routing check passes)           0 in the router; 869 in the
                                                                  routing check, which fails
SLVT share                     15.8% of 63,156 cells              15.8% of 63,151 cells
Power (sign-off, TT)           145.0 mW                           145.03 mW
ECO stage                      1 h 26 min (run 16)                38 min
ECO round 2                    1 h 29 min                         10 min 47 s
ECO round 3 and final          2 min and 2 min                    1 min 50 s and 1 min 43 s
signoff run                    1 h 28 min, SIGNOFF PASS           1 h 32 min, SIGNOFF FAIL
=============================  =================================  =================================

7 What comes next
=================

The route is fast and keeps the untouched wires, but the special wires
leave the router blind to some rules against them. Two ways are open, and
neither was tried in this run:

- after each worker's route, put the held wires back and run the router's
  checker (``check_drc``) on the whole block in the worker, and take the
  nets that its markers name, with their neighbours, to the next round, as
  the router's own markers are taken now;
- hold the other nets as FIXED regular wires again (run 23), which the
  router checks by every rule, in the worker session of this run, and
  clear run 23's 12 markers by taking up the held nets that they name.

Until one of them gives a rev A that ``signoff`` passes, the ECO stages
route every signal wire again (pending row ``eco_incremental_route``).
