.. ----------------------------------------------------------------------
.. run26.rst   Run 26 of rev A on the flow with the clock gates' insertion
.. ----------------------------------------------------------------------

==========================================
Run record: run 26, rev A
==========================================

1 What ran
==========

Run 26 is trial E of run 25 (runs/run25.rst, section 4), whose flow, RTL
and scripts equal commit ``8da979f``, carried on from its global-routing
database by ``make gds views`` in the same copy of the repository and build
folder, on the 15-core, 48 GB machine of run 25. Synthesis to global routing
had run as trial E (18:17 to 19:24 UTC on 2026-12-26, niced beside run 25's
detailed route). Detailed routing ran from 19:27 to 21:25 UTC at 12 threads,
peak 35.6 GB, for 30 minutes of it beside a CI run of a clean clone. The ECO
stage's first run started at 21:25 UTC and was ended by a stop during its
reroute; ``make gds views`` started it again from ``8_route.odb`` at
22:34 UTC, and it and the later stages ran to the views in the same build
folder. That folder then became the build folder of the repository
(``build/``), where ``make gds views`` found every stage current, and the
sign-off ran there.

2 Figures by stage
==================

Setup is at the slow corner and hold at the fast corner, from the stage
reports and logs of run 26, against run 16 and run 17 (which carried run
16's ECO database on).

==================  ==========  ==========  =============================================
Stage               Setup ps    Hold ps     Other
==================  ==========  ==========  =============================================
Placement           +10.0       \-          with the gates' -150 ps of insertion
Tree                -60.9       +4.9        (run 16: -28.1, +2.6)
Global route        -170.3      -33.0       before repair, no overflow (run 16: -143.0,
                                            -8.8)
Global route        -5.3        +5.0        after repair, TNS -15.2 ps (run 16: +5.6,
                                            +4.8)
Detailed route      \-          \-          0 router markers after the 6th iteration,
                                            938,286 um of wire, 1 h 58 min, peak 35.6 GB
ECO, extracted      -21.4       -4.5        routed database, TNS -103.9 ps (run 16:
                                            -12.3, -4.9)
ECO                 +0.8        +1.9        after 51 SLVT swaps, 2 hold swaps, 169 added
                                            cells and the reroute; 6 slew misses (run 16:
                                            +1.0, +1.4, 3 slew misses)
Round 2             +5.5        +3.3        1 split buffer, 1 threshold swap, 40 hold
                                            buffers, reroute; no slew or capacitance miss
                                            (run 17: +5.6, -1.5)
Round 3             +5.5        +3.3        no endpoint under the 2 ps hold margin, no
                                            swap (run 17: +5.6, +4.2 after 1 swap)
Final               +5.5        +3.3        TNS 0, 0 router violations
==================  ==========  ==========  =============================================

Every figure from the ECO stage on is read on the stage's own extraction
of the routed wires.

3 ECO stage
===========

The stage read the routed database with its own extraction: -21.4 ps of
setup (TNS -103.9 ps), -4.5 ps of hold (TNS -21.7 ps) and 5 slew and
capacitance misses. Its log reads::

    ECO setup round 1: 50 cells to SLVT, worst setup 1.1 ps
    ECO hold round 1: 6 cells tried, 2 kept, worst hold -4.5 ps
    [INFO RSZ-0038] Inserted 33 buffers in 26 nets.
    [INFO RSZ-0032] Inserted 136 hold buffers.
    ECO: 169 cells added, 0 removed, 1 resized, 327 nets touched
    ECO routed electrical: 1 drivers tried, 1 kept, 6 slew and capacitance misses left

It then took up the wires of all 67,872 signal nets and routed the block
again: 23,588 markers after the first pass, 0 after the 6th iteration,
936,390 um of wire, 1 h 47 min of routing at 12 threads, peak 38.8 GB. The
stage took 1 h 57 min (22:34 to 00:31 UTC), for its first 3 minutes beside
two early sign-off runs on a scan database. After the route and the one
driver swap on the new wires, setup stood at +0.8 ps and hold at +1.9 ps,
with 6 slew misses left: the SE pins of six of the line pair's clock gates
(``u_line_pair.u_pair_gate.u_icg_split83`` to ``89``), 322.9 to 327.8 ps
against 320 ps, all on net ``net16879``.

4 ECO rounds 2 and 3, final stage and views
===========================================

ECO round 2 found the same six pins and cut their net:

- ``net16879``: driver ``wire16880/Y`` at (94.7, 99.8) um; 18 of its 26
  loads, those beyond 45.3 um, moved to a new buffer,
  ``eco_split_buffer_123474`` at (132.1, 107.7) um.

Its margin repairs before the cut swapped one cell's threshold for setup
(two endpoints under 5 ps, ``u_realign.align_ops[182]_reg/D`` and
``u_line_queue.free_count[2]_reg/D``) and inserted 40 hold buffers (40
endpoints under 5 ps), so 42 cells were added or changed. It then took up
the wires of all 68,154 signal nets and routed the block again: 24,047
markers after the first pass, 0 after the 6th iteration, 936,514 um of
wire, 1 h 58 min of routing, peak 38.2 GB, for 26 minutes of it beside a CI
run of a clean clone. The round took 2 h 7 min (00:31 to 02:38 UTC) and
left setup at +5.5 ps, hold at +3.3 ps and no slew or capacitance miss.

ECO round 3 found no endpoint under its 2 ps hold margin and swapped
nothing (2 min). The final stage (3 min) read +5.5 ps of setup, +3.3 ps of
hold, no negative slack and 0 router violations. The views took 4 min,
one session a corner. Mean clock arrival at the registers that the views
carry: clk 378.3 ps (SS), 297.3 ps (TT), 252.3 ps (FF); hclk 47.3, 37.0
and 31.5 ps (run 17: clk 392.9, 306.1 and 256.9 ps).

The build folder of the copy then became the repository's ``build/``
(moved, not copied, so dates and content stayed), and ``make gds views``
there ran no stage. The views were copied to views/reva (commit
``717bca9``), runs/layout.png is the final stage's picture and
runs/floorplan.png was drawn again from the final DEF.

5 Sign-off
==========

``make signoff-reva SIGNOFF_FLAGS=--record`` ran on commit ``717bca9``
(the views of this run committed), with the build folder of section 4,
from 02:47 UTC, at ``-j 2`` with a 40 GB swap file; for its last 22 minutes
a CI run of a clean clone shared the machine. Two checks failed:

- ``slack``, 38 of 39 items: ``setup/func/SS`` -0.00996 ns, from
  ``bundle_ready`` to ``u_line_queue.free_count[2]_reg/D``; 10 of 23,637
  endpoints miss, by 0.04814 ns in all. All ten start at ``bundle_ready``:
  ``u_line_queue.free_count[2]`` and ``[3]`` (-10.0, -7.5 ps),
  ``u_realign.u_gate.u_icg`` and its splits 401, 407 and 408 (-8.9, -6.8,
  -4.7, -3.1 ps), ``u_realign.position[0]`` and ``[2]`` (-3.5, -0.1 ps),
  ``u_boundary.word[3]`` (-3.2 ps) and
  ``u_fetch_queue.g_entry[1].u_gate.u_icg_split20`` (-0.3 ps). Section 6
  gives the cause.
- ``clocks``, 15 of 16 items: ``port_skew/func/SS/clk`` 0.064029 ns
  against at most 0.0588 (5% of the period):
  ``u_line_queue.g_entry[2].data[463]_reg/CLK`` at 0.3423 ns against a mean
  of 0.4063 ns; 2 of 944 port registers over. Run 17's tree passed it.

These passed: lock, rebuilt (4 of 4), size, structure, design, equiv,
placement, lvs (7 of 7), grid, crossings, parasitics, electrical (13 of
13), corners, power, rtl, macros, ir, exceptions, constrained, sdc,
routing (6 of 6), bench (16 of 16), coverage and gatesim (24 of 24).
Frozen and antenna were not applicable. Mutants, drc, goals and record had
not reported,
and the own checks had not run, when this record was written.

6 Why the flow read +5.5 ps where the sign-off read -10.0 ps
=============================================================

The functional SDC counts the port budgets from the register nearest the
mean clock arrival (``at_mean_arrival``), which it picks at the moment it
is read. Every stage of the flow read the SDC as the database was loaded,
ahead of the SPEF, so on the routed database the pick was made on wire
estimates. The failing path, timed in an OpenROAD session on run 26's
databases (``9_eco_hold.odb`` with ``final.spef``):

=========================  ==================================  ========  ========
Reading                    Reference register                  At SS     Setup
=========================  ==================================  ========  ========
SDC before SPEF (flow)     ``u_line_pair.lp_data[141]_reg``    421.7 ps  +5.5 ps
SPEF before SDC, both      ``u_fetch.redirect_target[4]_reg``  433.5 ps  -6.3 ps
corners loaded
Sign-off, slow corner      ``u_line_pair.lp_data[478]_reg``    437.2 ps  -10.0 ps
alone
=========================  ==================================  ========  ========

The launch from the port, the path and the capture clock are the same to
0.1 ps in all three; only the reference differs. Run 17's worst path was
inside the block, so flow and sign-off agreed there (+5.6 and +5.619 ps).

Commit ``3b32859`` makes the ECO stages and the final stage's timing report
read the extraction first (``flow/routed.tcl``, ``load_routed``; the final
stage's report runs in a session of its own, ``flow/final_timing.tcl``,
which read -6.3 ps, TNS -19.6 ps, on run 26's final database in a scratch
folder). The remaining 3.7 ps come from the two corners loaded together,
where the SDC picks the register nearest the mean at both; the ECO rounds'
5 ps setup margin is meant to cover them. The stages from the ECO stage on
have not been run with it.

7 What was not run
==================

The stages from the ECO stage on have not been run with the flow of commit
``3b32859``, and nothing in the flow repairs the port skew of section 5 yet.
The rev B I/O ECO has not been run on run 26's final database, so rev B is
not laid out or signed off on the present RTL; its committed views and its
rows of runs/signoff.csv are of the RTL before the replay of stale lookups.
The limit of rev B's ``eco_cells`` goal was recomputed from run 26's
placed cells (section 5).
