.. ----------------------------------------------------------------------
.. revb17.rst   Rev B I/O ECO on run 17's routed database
.. ----------------------------------------------------------------------

==========================================
Run record: rev B ECO on run 17
==========================================

1 What ran
==========

``make revb`` ran the rev B I/O ECO on rev A's final database of run 17
(``build/talus/final.odb`` as signed off, section 5 of the run 17
record) on the same 15-core, 48 GB machine, in two stages:

- stage 1, ``eco/revb.tcl`` (commit ``4005fa8``): fill removed, the miss
  and refill pins moved, edge buffers and repeaters placed and legalized
  with every rev A cell locked, the block routed again and extracted;
  1 h 20 min, of which the detailed route took 1 h 17 min at 12 threads
  (peak 36.4 GB);
- stage 2, ``eco/revb_final.tcl``: timing repair only where slack fails,
  threshold swaps for hold and (from commit ``5b6b85c``) for slew, fill,
  database, DEF, netlist, GDS and extraction; 4 minutes.

Stage 2 first ran on commit ``4005fa8`` and wrote a database with one slew
miss (section 3). The stage was given the slew swap of section 3 and run
again on commit ``5b6b85c``; stage 1 was not redone, since the content of
its inputs had not changed. The views were then rebuilt
(``make views-revb``, commit ``c2f9a9e``).

2 The ECO
=========

=====================================  ==========================================
Item                                   Rev B
=====================================  ==========================================
Pins moved (north to east edge)        286, in the order of flow/pins/east_rev_b.pins
Pins on the north edge after the ECO   0
Cells added                            338: 286 edge buffers (BUFx4, LVT), 52
                                       repeaters on 26 of their nets
Cells moved or resized                 0 moved; 1 threshold swap (section 3)
Added or moved against the ceiling     338 of 2,554 (4% of rev A's 63,869
                                       instances)
Fill removed before, inserted after    160,412 cells removed; fill inserted again
Nets touched                           624; every signal wire (66,747 nets)
                                       routed again along kept guides
Router markers                         0 (9 after the first pass)
=====================================  ==========================================

Each moved port drives, or is driven by, a buffer beside its new pin on the
east edge, which keeps rev A's port cell in the north strip in its place.
``repair_design``, with every other net held, added repeaters on 26 of the
long new nets, and the script moved them to even steps along the path
that the wire takes (north along the east edge, then west along the north
strip). As in rev A's ECO stages, the route of the touched nets alone is
not used (pending row ``eco_incremental_route``); the block's wires are
taken up and routed again along the kept guides.

3 Repair after the reroute
==========================

With the extraction of stage 1, setup slack was +0.9 ps and hold +3.8 ps
(session timing, both corners), so stage 2 made no timing repair and no
hold swap (no endpoint under its 2 ps margin).

On its first run the stage wrote a database with one slew miss that the
stage did not check: ``_71796_/A`` (INVx4, RVT) read 323.9 ps against the
320 ps limit at SS. Its net ``_09145_`` runs from
``u_miss.refill_hold[188]_reg/QN`` (SDFHx1, LVT) at (182.5, 330.8) um, in
the north-east corner where the new wires of rev B run, to the inverter at
(135.9, 275.9) um; the reroute gave it 20.9 fF of wire against 12.6 fF in
rev A (220 ps there). The stage now mends such misses by swapping the
failing net's driver to a faster threshold of the same footprint
(``eco_swap::mend_slew`` in ``flow/eco_swap.tcl``), kept only when the
misses fall and at least 2 ps of hold stay through the driver with the
scan case lifted, and it stops on any slew or capacitance miss of its final
extracted database. On the second run it swapped
``u_miss.refill_hold[188]_reg`` from LVT to SLVT: 284.0 ps at the pin, hold
through the flop 41.1 ps (to ``u_data_col3.g_way[0]`` ``wd_in[188]``).

=====================  ==========  ==========  =======================================
Stage                  Setup ps    Hold ps     Other
=====================  ==========  ==========  =======================================
Pin move, extracted    +0.9        +3.8        1 slew miss (323.9 ps against 320 ps)
Slew swap              +0.9        +3.8        1 threshold swap, no slew miss
Final, extracted       +0.9        +3.8        no slew or capacitance miss
=====================  ==========  ==========  =======================================

Worst paths at the moved ports, final database (report
``build/talus_revb/reports/2_final_timing.txt``, both corners):

- from the moved inputs: setup +3.2 ps (to ``u_miss.refill_hold[12]_reg``),
  hold +35.1 ps (to ``u_miss.refill_hold[253]_reg``);
- to the moved outputs: setup +22.8 ps (``miss_valid``), hold +165.0 ps
  (``refill_ready``).

The block's worst setup path, +0.9 ps, is internal
(``u_line_pair.lp_data[330]_reg/D``).

4 Sign-off
==========

``make signoff-revb SIGNOFF_JOBS=2`` on commit ``c2f9a9e``, with a rev A
routing run of a clean clone sharing the machine for its first 32 minutes
(runs/clean18.rst), passed 30 checks and failed one::

    SIGNOFF FAIL talus_revb (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

``record`` failed because runs/signoff.csv held no row for
``talus_revb`` yet. The same target with ``SIGNOFF_FLAGS=--record``, on
the same commit and database and with the machine to itself, ended in
1 h 59 min with::

    SIGNOFF PASS talus_revb: 30 passed; not applicable: antenna, levels, faults, record

Passed: lock, rebuilt (4 of 4, the committed rev B views equal to the
rebuilt ones), size, structure, placement, design, grid, frozen (6 of 6;
286 pin and pin-order changes allowed by ``except``), equiv, lvs (7 of
7), crossings, parasitics, electrical (13 of 13), slack (39 of 39),
corners, constrained, clocks (16 of 16), exceptions, sdc, power, macros,
ir, bench (16 of 16), rtl, routing (6 of 6), coverage, gatesim (24 of
24), mutants, drc and goals (4 of 4, among them ``eco_cells`` = 338
against 2,554). Not applicable: antenna (the kit has no antenna rules),
levels, faults (none listed) and record (21 figures written to
runs/signoff.csv). Its figures: setup +0.883 ps, hold +3.843 ps,
145.6 mW, static IR drop 1.54% (10.8 mV), wire length 954,499 um, cell
area 9,106.9 um2, die area 70,581 um2.

The rev B port budgets (590 ps on bundle out and in, 640 ps on redirect
in) are held by the functional SDC, which the slack check times, and by
``check_targets``; the sign-off does not bind them from
signoff/talus_revb.targets.toml (pending row ``revb_port_budgets``).

5 Own checks
============

Run by the target after each sign-off run, on the rev B database:

- ``scan_shift``: passed, 16 chains, 9,384 flops, on
  ``build/talus_revb/final.v``;
- ``reset_xcheck``: passed (523 samples);
- ``check_targets`` with rev B's pin edges and budgets: passed
  (utilization 47.9%, aspect 1.600, SLVT 15.7% of 63,494 cells, the 286
  pins of east_rev_b.pins on the east edge in file order, the SDC's
  budgets at 590 and 640 ps);
- ``check_frozen_macros``: passed, 24 macros and 342,937 supply shapes
  equal to rev A's final database;
- ``check_clocks``: failed, clk port registers within 38.4 ps (slow) and
  33.6 ps (fast) of the mean against 30 ps (rev A: 39.3 and 34.1 ps); hclk
  within 1.1 ps. The pending row ``check_clocks`` stands for both
  revisions.

So ``make signoff-revb`` exits with an error although ``signoff`` passed.
