.. ----------------------------------------------------------------------
.. run17.rst   Run 17 of rev A: ECO rounds 2 and 3 on run 16's ECO database
.. ----------------------------------------------------------------------

==========================================
Run record: run 17, rev A
==========================================

1 What ran
==========

Run 17 is run 16's database through the ECO stage (``9_eco.odb``, flow
of commit ``cfdb4e1``), carried on by ``make final`` on commit
``60acdfe`` and then ``5621fd7`` on the same 15-core, 48 GB machine. The
stages up to the ECO stage were not run again, because the content of
their inputs was that of run 16: the ECO stage's scripts are back at the
content that made that database (a later refactor of
``flow/eco_route.tcl``, which changed no behaviour, was taken back for
this).

Against run 16 it changes the two stages after the ECO stage:

- ECO round 2 (``flow/eco_slew.tcl``) cuts each net that misses the slew
  limit on the extracted wires half way with a buffer that takes its far
  loads (``flow/eco_split.tcl``), in place of ``repair_design``, and first
  repairs setup and hold to the route stage's 5 ps margin on those wires;
- ECO round 3 (``flow/eco_hold.tcl``, ``make eco-hold``) is new. It mends
  the hold misses that the reroute leaves by swapping data-path cells to a
  higher threshold of the same footprint, so no wire is routed again.

Stage times: ECO round 2 1 h 29 min (its detailed route 1 h 23 min at 12
threads, peak 37.7 GB, while a clean-clone CI run shared the machine for
19 minutes), ECO round 3 2 min, final stage 2 min.

2 ECO round 2
=============

On the ECO database's extraction, with the scan case lifted, the round
found the same three SE pins as run 16 (351.5, 350.9 and 347.5 ps at SS,
all on net ``net16032``). The cut:

- ``net16032``: driver ``wire16033/Y`` (BUFx16f) at (46.6, 121.6) um; the
  farthest load is 166.8 um away, so the 3 loads beyond 83.4 um (the
  three failing pins, at y = 270 to 286 um) moved to a new BUFx16f (RVT),
  ``eco_split_buffer_121761`` at (47.5, 204.1) um.

Before the round, on the same extracted database, a trial with placement
wire estimates predicted 83 ps at the new buffer's input and 62 ps at the
far pins; the same estimates read the uncut net at 215 ps where extraction
reads 352 ps, which is why run 16's ``repair_design``, judging its new
nets without wires (EST-0027), left them over the limit.

The margin repairs before the cut made 1 threshold swap (setup, 2
endpoints under 5 ps) and inserted 27 hold buffers (27 endpoints under
5 ps), so 29 cells were added or changed. The round then took up every
signal wire and routed the block again: 0 router markers after the 7th
iteration.

==================  ==========  ==========  ==========================================
Stage               Setup ps    Hold ps     Other
==================  ==========  ==========  ==========================================
ECO, extracted      +1.0        +1.4        3 slew misses (run 16's ECO database)
Round 2, extracted  +5.6        -1.5        no slew or capacitance miss; 0 markers
Round 3             +5.6        +4.2        1 threshold swap
Final, extracted    +5.6        +4.2        no slew, capacitance or fanout miss
==================  ==========  ==========  ==========================================

3 ECO round 3
=============

The reroute of round 2 left one hold miss at FF, -1.46 ps, from
``u_miss.refill_hold[131]_reg`` through a hold buffer (BUFx2, RVT) and an
inverter (INVx4, RVT) to ``u_data_col2.g_way[0].u_data.u_macro/wd_in[131]``,
with 909.5 ps of setup slack on the same path. Round 3 found it as the
only endpoint under its 2 ps margin. The two gates were already RVT, so it
swapped the flop from LVT to RVT (``SDFHx1_ASAP7_75t_L`` to ``_R``): hold
at that pin became +7.5 ps with 514.7 ps of setup through the flop, and
the block's worst hold +4.2 ps.

The stage compares the two masters' size, pin shapes and obstructions on
the routing and cut layers before each swap. Given BUFx2 against BUFx4 it
reports another footprint (a trial in a session of its own); for every
cell of the platform the three thresholds differ only in the implant
layers (LVTN/LVTP against RVTN/RVTP and SLVTN/SLVTP), read from the
platform's cell LEF files.

4 Own checks
============

On the final database (commit ``5621fd7``): ``scan_shift`` passed,
``reset_xcheck`` passed, ``check_targets`` passed (SLVT 15.8% of 63,156
cells, every pin edge and order), and ``check_clocks`` failed with the clk
port registers within 39.3 ps (slow) and 34.1 ps (fast) of the mean
against 30 ps (hclk 1.1 ps). Mean clock arrival that the views carry: clk
392.9 ps (SS), 306.1 ps (TT), 256.9 ps (FF); hclk 47.9, 37.7 and 32.2 ps.

5 Sign-off
==========

A first ``make signoff-reva SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` on
commit ``ba851c8`` was stopped 28 minutes in, after ``electrical`` had
passed 13 of its 14 items and failed the 14th: the pending row of the
three slew pins matched nothing any more (``nothing fails under the
pending row talus:electrical:slew/*: remove the row``). The row was
removed (commit ``d9b0998``) and the sign-off started again.

``make signoff-reva SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` on commit
``d9b0998``, with nothing else running and a 40 GB swap file added to
the machine for the memory that the run took in run 16, ended in 1 h 28 min
with::

    SIGNOFF PASS talus: 29 passed; not applicable: frozen, antenna, levels, faults, record

Passed: lock, rebuilt (4 of 4), size, structure, design, grid, placement,
lvs (7 of 7), crossings, coverage, power, electrical (13 of 13),
parasitics, slack (39 of 39), corners, equiv, ir, rtl, macros,
constrained, clocks (16 of 16), exceptions, sdc, bench (16 of 16),
routing (6 of 6), gatesim (24 of 24), mutants, drc and goals. Not
applicable: frozen (rev A freezes nothing), antenna (the kit has no
antenna rules), levels, faults (none listed) and record (20 figures
written to runs/signoff.csv). Its figures: setup +5.619 ps, hold
+4.209 ps, 145.0 mW, wire length 923,211 um, cell area 9,064.1 um2, die
area 70,581 um2 (goal at most 70,582).

The own checks that the target runs after it: ``scan_shift``,
``reset_xcheck`` and ``check_targets`` passed; ``check_clocks`` failed
(clk 39.3 ps slow and 34.1 ps fast of the mean against 30 ps), which
stands as a row of signoff/pending, so ``make signoff-reva`` exits with
an error although ``signoff`` passed.

The threshold-swap procedures were then moved into a library
(``flow/eco_swap.tcl``, commit ``8260553``) for the rev B ECO. On that
commit ECO round 3 wrote a database equal byte for byte to the one
signed off, so the final stage was not redone.
