.. ----------------------------------------------------------------------
.. history.rst   Run history of both revisions, runs 15 to 25
.. ----------------------------------------------------------------------

==============================
Run history: runs 15 to 25
==============================

Rev A reached SIGNOFF PASS in run 17 on commit ``d9b0998``, and rev B in
the rev B I/O ECO on run 17's final database (run 17B) on commit
``c2f9a9e``. A clean clone built both revisions again in runs 18 to 20 and
gave the same verdicts. Runs 21 to 24 tried the route of the touched nets
in the ECO stage in place of the route of every signal wire; run 24 routed
it to 0 router markers and built rev A on it, but that rev A failed the
sign-off's routing and drc checks, so the flow keeps the route of every
signal wire. Run 25 built rev A on the RTL that replays stale lookups to
global routing, where setup missed by 52.3 ps after the repair, and a
change to synthesis and placement brought that to -5.3 ps (section 9).
Each run's record holds the tool's own lines and the reports, and the run
table is runs/runs.rst.

1 Runs
======

The following table lists the runs, the commit of the last stage of each,
and the title of its record. A record is cited below by its run and section.

=====  ========  ====================================  ============================================
Run    Commit    What ran                              Record
=====  ========  ====================================  ============================================
15     68c24a2   rev A, floorplan to final, every      Run record: closure of rev A, run 15
                 signal wire routed again in the ECO   (runs/closure.rst); Run record: sign-off of
                 stage; sign-off on 92d4d6f            run 15, rev A (runs/run15_signoff.rst)
16     cfdb4e1   rev A from an empty build folder to   Run record: run 16, rev A (runs/run16.rst)
                 final, ECO round 2; sign-off killed
                 for memory
17     d9b0998   rev A, ECO rounds 2 and 3 on run      Run record: run 17, rev A (runs/run17.rst)
                 16's ECO database, final stage,
                 sign-off
17B    c2f9a9e   rev B I/O ECO on run 17's final       Run record: rev B ECO on run 17
                 database, views, sign-off             (runs/revb17.rst)
18     c2f9a9e   clean clone, rev A to global routing  Run record: run 18, rev A from a clean clone
                                                       (runs/clean18.rst)
19     1df805f   clean clone, rev A from detailed      Run record: run 19, rev A from a clean
                 routing to GDS and sign-off           clone, to GDS (runs/clean19.rst)
20B    f1546b0   clean clone, rev B ECO to sign-off    Run record: run 20, rev B from a clean clone
                                                       (runs/clean20.rst)
21     db1dd20   new machine, rev A to detailed        Run record: run 21, rev A to detailed
                 routing; probes of the ECO route      routing, ECO route probes (runs/run21.rst)
22     79053a1   probes of the ECO route in copies of  Run record: run 22, ECO route of the touched
                 the flow                              nets, probe (runs/run22.rst)
23     9bd1320   the ECO route with other wires FIXED  Run record: run 23, ECO route of the touched
                 as a stage, on a branch               nets (runs/run23.rst)
24     91230a8   the ECO route with other nets held    Run record: run 24, ECO route of the touched
                 as special nets; rev A's ECO rounds,  nets (runs/run24.rst)
                 final stage, views and sign-off on
                 it (SIGNOFF FAIL); taken back
25     f540cc3   rev A on the RTL that replays stale   Run record: run 25, rev A (runs/run25.rst)
                 lookups, new machine, to global
                 routing; trials A to E in copies
26     8da979f   trial E carried on through detailed   Run record: run 26, rev A (runs/run26.rst)
                 routing into the ECO stage
=====  ========  ====================================  ============================================

2 Rev A
=======

2.1 Runs 15 and 16
------------------

Run 15 carried a fix for each class of violation that run 14's sign-off
left, from the floorplan on. Its first ECO route, of the touched nets alone,
was stopped (section 7). The ECO stage of commit ``68c24a2`` then routed
every signal wire again and ended with 0 router markers, setup +1.7 ps and
hold +1.2 ps (run 15, ``68c24a2``). Its sign-off on commit ``92d4d6f`` gave
SIGNOFF OPEN for ``talus``, 29 passed, with ``electrical`` open on 4 slew
pins (run 15 sign-off record).

Run 16 ran the flow of commit ``cfdb4e1`` from an empty build folder, with
fixes for those pins. It ended with 0 router markers, setup +1.0 ps, hold
+1.4 ps and 3 scan-enable pins over the 0.32 ns slew limit (run 16,
``cfdb4e1``). Its sign-off runs were killed for memory at ``-j 6`` (commit
``bb4850c``) and at ``-j 3`` (commit ``5076916``) and gave no verdict (run
16 record, sections 4 and 6).

2.2 Run 17
----------

Run 17 is run 16's database through the ECO stage (``9_eco.odb``, flow of
commit ``cfdb4e1``), carried on by two ECO rounds and the final stage:

- ECO round 2 (``flow/eco_slew.tcl``) cut the one net whose far loads
  missed the slew limit half way with a buffer (``flow/eco_split.tcl``),
  repaired setup and hold to a 5 ps margin, and routed the block again.
- ECO round 3 (``flow/eco_hold.tcl``) mended the one hold miss that the
  reroute left (-1.5 ps) by a threshold swap of the same footprint, which
  touches no wire. Its swap procedures are now in ``flow/eco_swap.tcl``.

The following table gives the figures before and after the two rounds, from
the stage reports (run 17 record, section 2).

===================  ========  ========  ========  ====================================
Stage                Commit    Setup ps  Hold ps   Other
===================  ========  ========  ========  ====================================
ECO stage (run 16)   cfdb4e1   +1.0      +1.4      3 slew misses
ECO round 2          60acdfe   +5.6      -1.5      0 router markers, no slew or
                                                   capacitance miss
ECO round 3, final   d9b0998   +5.6      +4.2      1 threshold swap; no slew,
                                                   capacitance or fanout miss
===================  ========  ========  ========  ====================================

The final database has 0 router markers, and SLVT cells are 15.8% of
63,156 cells (run 17, ``d9b0998``).

3 Rev B I/O ECO, run 17B
========================

The rev B I/O ECO (``eco/revb.tcl``, ``eco/revb_final.tcl``) ran on run
17's final rev A database. It moved the 286 miss and refill pins from the
north edge to the east edge and added 286 edge buffers and 52 repeaters,
so 338 cells were added and none moved, against the ceiling of 2,554. It
routed the block again with 0 markers, and swapped one flop
(``u_miss.refill_hold[188]_reg``) from LVT to SLVT to mend the one slew miss
that the reroute left. The final database has setup +0.9 ps and hold
+3.8 ps (run 17B, ``c2f9a9e``). Stage 1 ran on commit ``4005fa8``, stage 2
on ``5b6b85c``, and the views were rebuilt on ``c2f9a9e`` (run 17B record,
sections 1 to 3).

4 Sign-off runs
===============

The following table gives the sign-off runs of runs 17 to 20 with the
verdict that each printed (run 17 record, section 5; run 17B record,
section 4; run 19 record, section 4; run 20 record, section 4).

=====  ========  ==============================  ====================================  ==========
Run    Commit    Target                          Verdict                               Time
=====  ========  ==============================  ====================================  ==========
17     d9b0998   ``make signoff-reva             SIGNOFF PASS talus: 29 passed; not    1 h 28 min
                 SIGNOFF_JOBS=2                  applicable: frozen, antenna, levels,
                 SIGNOFF_FLAGS=--record``        faults, record
17B    c2f9a9e   ``make signoff-revb             SIGNOFF FAIL talus_revb (not signed   \-
                 SIGNOFF_JOBS=2``                off): 30 passed; failed: record; not
                                                 applicable: antenna, levels, faults
17B    c2f9a9e   ``make signoff-revb             SIGNOFF PASS talus_revb: 30 passed;   1 h 59 min
                 SIGNOFF_JOBS=2                  not applicable: antenna, levels,
                 SIGNOFF_FLAGS=--record``        faults, record
19     1df805f   ``make signoff                  SIGNOFF PASS talus: 29 passed; not    1 h 46 min
                 SIGNOFF_JOBS=2``, clean clone   applicable: lock, frozen, antenna,
                                                 levels, faults
20B    f1546b0   ``make signoff-revb             SIGNOFF PASS talus_revb: 30 passed;   1 h 29 min
                 SIGNOFF_JOBS=2``, clean clone   not applicable: lock, antenna,
                                                 levels, faults
=====  ========  ==============================  ====================================  ==========

The first rev B run failed only ``record``, because runs/signoff.csv had no
rev B row yet. The second, on the same commit and database, wrote rev B's
rows to runs/signoff.csv (run 17B record, section 4). The sign-off runs of
runs 17 and 17B used the build folder of the runs. In the clean clone of
runs 19 and 20, ``lock`` does not apply, since the clone has no locked
limits outside it, and ``record`` passed in both against runs/signoff.csv.

The own checks that the make targets run after ``signoff`` gave the same
results in the build folder of the runs and in the clean clone:

- ``scan_shift``, ``reset_xcheck`` and ``check_targets`` passed in both
  revisions, for rev B with its pin edges and budgets;
- ``check_frozen_macros`` passed on rev B (24 macros and 342,937 supply
  shapes equal to rev A);
- ``check_clocks`` failed in both revisions (section 8.1).

So ``make signoff-reva`` and ``make signoff-revb`` exit with an error
although ``signoff`` passes.

5 Clean clone, runs 18 to 20
============================

A clean clone with an empty build folder ran the flow to both verdicts in
three runs, each going on where the one before stopped, because the whole
flow takes longer than one session on the machine. The following table
gives what each run reached.

=====  ================  ======================================  ==================================
Run    Commit            Target                                  Reached
=====  ================  ======================================  ==================================
18     c2f9a9e           ``make route``                          synthesis to global routing,
                                                                 32 min 28 s
19     c2f9a9e, then     ``make eco``, stopped after its         rev A's detailed route, ECO
       1df805f           detailed route, then ``make signoff     stages, final stage, views and
                         SIGNOFF_JOBS=2``                        verdict
20B    f1546b0           ``make signoff-revb SIGNOFF_JOBS=2``    rev B ECO, views and verdict
=====  ================  ======================================  ==================================

The clone was brought forward to ``1df805f`` and then to ``f1546b0`` by
fast-forwards that changed no flow input, so the stage stamps stayed valid
(run 19 record, section 1; run 20 record, section 1). Every database of
both revisions, the netlists and the committed views of both came out equal
byte for byte to those from which the sign-off runs of runs 17 and 17B
went, the GDS and SPEF files but for their dates. The three runs took about
11 h 20 min together.

They were not one uninterrupted ``make signoff`` from an empty build
folder, which would take about 11 h on the machine of runs 18 to 20.

6 New machine, run 21
=====================

On a new machine, ``make detail`` from an empty build folder on commit
``db1dd20`` rebuilt the netlist and every database up to detailed routing
equal byte for byte to run 16's, in 2 h 9 min (run 21 record, section 1).
The later stages were not run there.

7 Route of the touched nets in the ECO stages
=============================================

The ECO stages, rev B's too, take up every signal wire and route the block
again along the kept guides (pending row ``eco_incremental_route``). A route
of the touched nets alone was tried in runs 15, 16 and 21 to 24, and the
following table gives each attempt. The probes of runs 21 and 22 ran in
copies of the flow, which they left unchanged. Run 22 ran four routes on run
21's routed database, two of them stopped by hand, and wrote no database of
the flow again.

============  ==========================  =======  ==================================================
Run, commit   Nets taken up               Other    Result
                                          wires
============  ==========================  =======  ==================================================
15, ad9590e   330 touched, in the ECO     routed   DRT-1231 four times on scan pins of untouched
              session                              flops; markers after the first pass rose from
                                                   3,029 to 9,343; stopped after 2 h 30 min
16, 10a2097   6 touched, in a session of  routed   DRT-1231 on
              its own from the clean ECO           ``u_line_queue.g_entry[0].data[453]_reg/SE``, a
              database                             flop far from every change, after 18 min, with
                                                   1,885 markers at 90% of the first pass
21, db1dd20   none (routed database, no   routed   DRT-1231 on the same pin after 26 min, with 1,781
              edit)                                markers at 90% of the first pass
21, db1dd20   404 touched and 97 with     routed   0 markers, no DRT-1231; 1,336 other nets stored
              zero-extension wire ends             with other wires; 1 h 18 min 21 s
              on gcell lines
22, 79053a1   404 touched and 424 more    routed   0 markers, no DRT-1231; 1,252 untouched nets wired
              (the 97 and the 329 that             otherwise, each within 8 um of a routed net;
              the read-back markers                1 h 18 min 43 s
              name)
22, 79053a1   404 touched                 FIXED    DRT-1231 on the same pin after 22 min; a second
                                                   attempt with that pin's net taken up was stopped
                                                   by hand
22, 79053a1   404 touched and the 97      FIXED    1,175 markers after the first pass, 55 after the
                                                   second, 12 from the sixth on; no DRT-1231; stopped
                                                   by hand in the seventeenth pass
22, 79053a1   the same, router end        FIXED    12 markers on M2 (8 shorts, a metal spacing and 3
              iteration 6                          end-of-line keep-out markers), each between a net
                                                   of an added cell and a FIXED untouched net; 66,502
                                                   of the 66,504 untouched nets kept their wires
23, 1940cf4   404 touched and the 97,     FIXED    the ECO stage on branch eco-touched-route: the
              then the 16 nets that the            same 12 markers after the first round (55 min),
              markers name                         and after a second round on the 16 nets (about
                                                   40 min), with and without the 10 new cells on
                                                   them moved two rows; stopped
23, 9bd1320   the same, then also the     FIXED    the same 12 markers at the same boxes after the
              1,083 untouched nets                 second round (44 min); stopped
              within 1 um of a marker
24, 61df6f3   404 touched, then the nets  special  the ECO stage with every other net held as a
              that markers name and                special net and each round's route in a worker
              their neighbours within              session: 13, 6, 1 and 0 markers after rounds 1
              1 um (2,520 in all)                  to 4, 31 min of routing; rev A built on it
                                                   failed the sign-off's routing and drc checks
                                                   (869 and 293 markers against held wires)
============  ==========================  =======  ==================================================

Run 15 took up the nets that stopped the router and ran it again in the
same session (run 15 closure record, section 2.4). Run 16 tried the route
from the ECO's clean database in a session of its own, so that a retry
would not start from a failed router's state (run 16 record, section 5).

Run 21 traced the stops to the router reading its own routed database in a
new session, not to the ECO's edits. Pin access gives the same access
points in every session (224,970 pins), and the router's checker finds 956
markers on wires that the route stage left with 0 (run 21 record, sections
2.1 to 2.3). The failing pin's M2 wire is stored split with zero extension
at x = 155.610 um, on a worker-box boundary of the first pass (section 2.4
of that record). With the 97 nets whose stored wires end with zero
extension on a gcell line also taken up, the touched nets were routed to 0
markers, but the route took as long as the full reroute.

Run 22 found 912 of the 956 read-back markers on the edges of the router's
first-pass worker boxes (run 22 record, section 2). Taking up the 329 nets
that they name as well changed nothing. The untouched nets wired otherwise
are neighbours that the router rips up to clear the markers of the new
wires, and this OpenROAD's ``detailed_route`` has no option that keeps them
(section 3 of that record). With every other wire FIXED, which the router
neither rips up nor routes again, all but 2 untouched nets keep their
wires, but 12 markers stay where a new cell's wires on M2 meet a FIXED wire
(sections 4.2 and 4.3). Run 23 made that route an ECO stage of its own on
branch ``eco-touched-route``. Further rounds that took up the 16 nets that
the 12 markers name, and moved the new cells on them, ended with the same
12 markers at the same boxes, and so did a round that also took up the
1,083 untouched nets within 1 um of them (run 23 record, section 3). Such a route was not
tried on ECO rounds 2 and 3 or on the rev B ECO before run 24.

The full reroute ended with 0 markers in 1 h 39 min in run 15
(``68c24a2``) and in 1 h 18 min in run 16 (``cfdb4e1``), and the sign-off
runs 17 and 17B used it. Run 24 held the other nets as special nets, which
the router takes as fixed shapes and for whose pins it computes no access
points, and ran each round's route in a session of its own, because a
second ``detailed_route`` in one session refused the nets held in the first
(DRT-0218). The ECO stage then ended with 0 router markers after four
rounds, and rev A was built again on it, but its sign-off failed routing
(869 markers of the router's checker) and drc (293 errors in the kit's
deck), each routing marker between a net that the route took up and
another, mostly a held one: the router does not keep the corner,
end-of-line and spacing rules against special wires (runs/run24.rst,
section 6). The flow went back to the reroute of every wire (``ba231c7``).

8 Other open items
==================

8.1 Port-register spread
------------------------

``check_clocks`` measures the ``clk`` port registers within 39.3 ps (slow)
and 34.1 ps (fast) of the mean arrival in run 17 (``d9b0998``), and within
38.4 and 33.6 ps in run 17B (``c2f9a9e``), against 30 ps. ``hclk`` is
within 1.1 ps. Three attempts missed the target: run 14's slow-corner
buffers, run 15a's two-corner balance (kept) and run 15b's interface groups
(withdrawn). The cause is the wire-dominated trunks to the north-east
free-running refill registers, because wire delay does not shrink with the
cells at the fast corner (run 15 closure record, section 2.5). The
sign-off's own ``clocks`` check passes in both revisions.

8.2 Rev B port budgets
----------------------

The rev B budgets (bundle 590 ps, redirect 640 ps) in
signoff/talus_revb.targets.toml, included ahead of the locked rev A limits,
do not bind in ``signoff``. A trial output budget of 0.900 ns there passes
the ``sdc`` check, while the same figure in a copy of the limits file fails
it. This was tried eight times with signoff 1.6d, the last at 02:25 UTC on
2026-12-26 in an early run on the scan database, so the pending row
``revb_port_budgets`` stands as a tool row. ``check_targets`` with
``TARGETS_REVISION=B`` holds the SDC to the rev B budgets in its place, and
the slack check times the SDC, which carries them.

8.3 Slow core clock and invalidate
----------------------------------

The bench found an RTL fault with the core clock slower than about 267 MHz
(two core periods longer than three fabric periods). A fabric reset that
cuts an invalidate walk lets the old walk's acknowledge end the next
request, so INVALIDATE reads 0 while the further walk is still pending
(Talus-IC interface specification, sections 7.4 and 10.2). It is seen at 5,
8, 10 and 12 ns (``+test=fabric_reset +seed=7 +slow_core_ns=10``) and
passes from 2.6 to 4.5 ns. The RTL is not changed for it, and the bench's
default slow phase runs at 3.2 ns. The pending row is
``slow_core_invalidate``. Its workaround, a wait of
ceil(4 Tclk / Thclk) + 3 ``hclk`` cycles after a fabric reset, is given as
an erratum in the Talus-IC integration notes, section 10.1. The bench run
``invalidate_workaround`` applies it at a 10 ns core clock and passes, and
fails with the wait left out; without the wait, a start written just after
INVALIDATE reads 0 can also be ignored at core clocks up to about 385 MHz.
``make sim-errata`` runs it beside the failing case.

8.4 Surviving mutant
--------------------

Mutant 21 (``talus_line_scan.sv:19``, a count bit that is always 0)
survives, and no test can tell it apart. The mutants check passes with 29 of
30 mutants killed (run 15, ``92d4d6f``).

8.5 Repeated code at commit 8052f7c
-----------------------------------

At commit ``8052f7c``, ``flow/eco_probe.tcl`` and ``flow/eco_route.tcl``
each held the same 8-line parse of DRT-1231 pins. The shared procedure was
taken back so that the ECO stage's inputs stay those that made the ECO
database of runs 16 and 17, and both files are still those of the
signed-off flow on main. The route of run 23 on branch
``eco-touched-route`` has one parse and no ``flow/eco_probe.tcl``.
``eco/revb_final.tcl`` repeats the same 7-line shape for its hold and slew
swaps.

9 Rev A on the RTL that replays stale lookups, run 25
=====================================================

The miss control now registers its idle state with each lookup, so that a
lookup made at the edge that takes a fill's second beat is replayed instead
of requested. Synthesis of this RTL gave 51,550 cells against run 17's
51,194, and the placement that followed missed setup on the paths from
``bundle_ready``: -25.5 ps at placement and -52.3 ps after the repair at
global routing, against +10.2 and +5.6 ps in run 16 (run 25, section 2).
ABC had merged ``bundle_ready`` seven gates deep into the window logic, which
the placer put about 130 um east of the port, and the clock gates behind
those enables are clocked 120 to 190 ps ahead of the registers once the tree
is built (run 25, section 3). Keeping the hold as a net of its own in
synthesis and giving the gates' clock pins their early insertion at
placement brought global routing to -5.3 ps with hold at +5.0 ps (trial E,
run 25, section 4). Both changes are in the flow from commit ``8da979f``,
and run 26 carried trial E's database on (runs/run26.rst): 0 router
markers, -21.4 ps of setup and -4.5 ps of hold on the extracted routed
database, +0.8 and +1.9 ps after the ECO stage, and +5.5 and +3.3 ps after
ECO round 2, whose one cut cleared the last slew misses. Against run 17 that
is 0.1 ps less setup and 0.9 ps less hold at the final stage, with ECO round
3 swapping nothing. The sign-off then failed slack (-10.0 ps at SS, ten
paths from ``bundle_ready``) and the clocks check's port skew (64.0 ps
against 58.8 ps, two registers). The flow had read the SDC ahead of the
SPEF, so the port budgets' reference register was picked on wire estimates,
11.8 ps early at SS, and every stage read that much slack too much on the
input paths; the ECO stages now read the SPEF first (commit ``3b32859``,
runs/run26.rst, section 6).

10 The ECO stages on extracted references, run 27
=================================================

Read with the extraction first, run 26's final database gave the
sign-off's failing paths within 3.7 ps, and the ECO stage on that reading
found the paths from ``bundle_ready`` with every cell already at the
fastest threshold. The two wires that carry the signal east to the line
queue's logic and back west to the realigner's clock gates were cut half way
in start 27b, which made the gates' paths 17 ps worse, so the flow gives the
capture clocks a buffer of their own instead, where every path launched
behind them keeps 60 ps (runs/run27.rst, sections 4 and 5). The scan chain
ends, which made the sign-off's port skew fail, are balanced in the ECO
stages with the other port registers, and after start 27b's route every
port register was within 48.1 ps of the mean against the 58.8 ps bar.

The ECO stage's hold swaps walk the pins of each failing hold path, which
run on past the launch register into the clock tree. They kept out cells
named ``clk*`` only, so in start 27c they moved two of the tree builder's
trunk delay buffers (``delaybuf_55_clk``, ``delaybuf_59_clk``) to RVT, and
the head of scan chain 8 went from 48.1 to 58.8 ps of the mean. The swaps
of the ECO stage now skip every cell that drives a net of the clock tree,
by the net's signal type, as ECO round 3's swaps already did, and start
27e's ECO stage left every port register within 48.1 ps (runs/run27.rst,
sections 6 and 7).

``eco_ports::offsets`` (``flow/eco_ports.tcl``) repeats 14 lines of the
clock tree stage's ``port_offsets`` (``flow/cts.tcl``). One shared procedure
would have to live in ``flow/common.tcl`` or change ``flow/cts.tcl``, and
either would change the inputs of the stages that made run 26's route, so
the two stay apart until those stages are run again.
