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
