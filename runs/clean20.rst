.. ----------------------------------------------------------------------
.. clean20.rst   Run 20: rev B from a clean clone, ECO to sign-off
.. ----------------------------------------------------------------------

=====================================================
Run record: run 20, rev B from a clean clone
=====================================================

1 What ran
==========

Run 20 carries runs 18 and 19 on in the same clone and build folder
(runs/clean18.rst, runs/clean19.rst), on the 15-core, 48 GB machine with
a 40 GB swap file, with no other run beside it. Run 19 had ended with rev
A's final database, views, sign-off verdict and own checks; a start of
``make revb`` after it was stopped by hand during the detailed route of
the ECO's first stage and left no rev B database.

- The clone was brought from commit ``1df805f`` to commit ``f1546b0`` by
  a fast-forward. The commits in between change the README, the run
  records, the run table and the pending list; no input of a flow stage
  changed, so the stage stamps of rev A's databases stayed valid.
- ``make signoff-revb SIGNOFF_JOBS=2`` on commit ``f1546b0``, started at
  04:53 UTC on 2026-12-25: make found rev A's final database up to date
  and ran the rev B ECO's first stage (``eco/revb.tcl``) from its start,
  its second stage (``eco/revb_final.tcl``), the rev B views,
  ``signoff run signoff/talus_revb.toml -j 2`` and the own checks on the
  rev B database.

=======================================  ===================================
Step                                     Time
=======================================  ===================================
ECO stage 1 (pin move, reroute,          1 h 45 min; its detailed route
extraction)                              1 h 40 min at 12 threads, peak
                                         37.3 GB
ECO stage 2 (swaps, fill, database,      5 min
DEF, netlist, GDS, extraction)
Views (LEF, three Liberty models)        4 min
``signoff run``                          1 h 29 min (drc 5,306 s, the
                                         longest check)
Own checks                               5 min
=======================================  ===================================

2 Databases
===========

Each file is compared by SHA-256 with the one in the build folder from
which the rev B sign-off of commit ``c2f9a9e`` ran (runs/revb17.rst):

=====================  ======================  ===========
File                   SHA-256, first 16       Equal
=====================  ======================  ===========
``1_pins.odb``         ``79a5f1fbc1bc4d7c``    yes
``final.odb``          ``36334e2121707d8f``    yes
``final.def``          ``245147eaa5834ade``    yes
``final.v``            ``27cab44258a9fa7f``    yes
``final.gds``          ``4349108f6aa78f75``    but for the dates
``1_pins.spef``        ``36b9670c6536c4e8``    but for the date
=====================  ======================  ===========

The GDS differs only in its library and structure dates: read record by
record, with those two record types left out, its 12,804,263 records are
equal. The SPEF files differ only in their ``*DATE`` line. The hashes in
the table are those of the earlier build.

The logs of both stages equal those of the earlier build but for times,
memory figures and the router's progress lines. The router's marker count
after each pass was the same: 24,563, 3,112, 1,865, 64, 10, 9, 9 and 0.
As there, stage 1 removed 160,412 fill cells, moved 286 pins to the east
edge, added 338 cells, found 624 touched nets and took up the wires of
66,747 nets for the detailed route; stage 2 swapped
``u_miss.refill_hold[188]_reg`` from LVT to SLVT for the one slew miss
and ended at setup +0.9 ps and hold +3.8 ps with no slew or capacitance
miss. Stage 1 took 1 h 45 min against 1 h 20 min in the earlier build.

3 Views
=======

The LEF abstract and the three Liberty models written by
``make views-revb`` are equal byte for byte to those committed under
views/revb. The netlist, the two SDC files and the pin order files among
the views equal those of the earlier build; the SPEF differs only in its
date. The clock insertion that the models carry is 393.1 ps (SS),
306.3 ps (TT) and 257.1 ps (FF), as before.

4 Sign-off
==========

``make signoff-revb`` then ran ``signoff run signoff/talus_revb.toml -j
2`` in the clone. It printed, after 1 h 29 min::

    SIGNOFF PASS talus_revb: 30 passed; not applicable: lock, antenna, levels, faults

``lock`` does not apply there, since the clone holds no locked limits
outside the repository. ``rebuilt`` passed (4 of 4: the committed rev B
views equal the rebuilt ones), ``frozen`` passed (6 of 6, with the 286
pin and pin-order changes that ``except`` allows), and ``record`` passed
(23 of 23 items), so the run's figures equal the rev B rows of
runs/signoff.csv: setup +0.883 ps, hold +3.843 ps, 145.59 mW, wire length
9.545e+05 um, cell area 9,106.9 um2, die area 70,581 um2, 338 ECO cells.
Antenna does not apply (the kit has no antenna rules), nor levels (no
macro is a hardened block of its own) and faults (none listed).

5 Own checks
============

Run by the same target after the sign-off run, on the clone's rev B
database:

- ``scan_shift``: passed, 16 chains, 9,384 flops, on
  ``build/talus_revb/final.v``;
- ``reset_xcheck``: passed (523 samples);
- ``check_targets`` with rev B's pin edges and budgets: passed;
- ``check_frozen_macros``: passed, 24 macros and 342,937 supply shapes
  equal to the clone's rev A final database;
- ``check_clocks``: failed as in the earlier build, clk port registers
  within 38.4 ps (slow) and 33.6 ps (fast) of the mean against 30 ps;
  hclk within 1.1 ps.

So ``make signoff-revb`` exits with an error, as ``make signoff-reva`` did
in run 19, although ``signoff`` passes both revisions. Runs 18 to 20
together took about 11 h 20 min of runs in this clone: synthesis to
global routing 32 min, rev A's detailed route, ECO stages, final stage and
views 5 h 31 min, rev A's ``signoff run`` and own checks 1 h 50 min, the
rev B ECO and views 1 h 53 min, rev B's ``signoff run`` and own checks
1 h 34 min.
