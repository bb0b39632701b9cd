.. ----------------------------------------------------------------------
.. clean19.rst   Run 19: rev A from a clean clone, detailed routing on
.. ----------------------------------------------------------------------

=====================================================
Run record: run 19, rev A from a clean clone, to GDS
=====================================================

1 What ran
==========

Run 19 carries run 18 on in the same clone and build folder
(runs/clean18.rst), on the 15-core, 48 GB machine with a 40 GB swap file,
with no other run beside it:

- ``make eco`` on commit ``c2f9a9e``: its detailed routing stage ran in
  1 h 36 min (peak 35.8 GB); the ECO stage that followed was stopped by
  hand after 2 min and is not part of this record.
- The clone was then brought to commit ``1df805f`` by a fast-forward. The
  commits in between change the README, the run records, the pending list,
  runs/signoff.csv, the floorplan picture's script and one make target
  that draws it; no input of a flow stage changed, so the stage stamps of
  the build folder stayed valid, and make went on from the ECO stage.
- ``make signoff SIGNOFF_JOBS=2`` on commit ``1df805f``: the ECO stage,
  ECO rounds 2 and 3, the final stage, the GDS, the views and
  ``signoff run signoff/talus.toml`` with the own checks.

2 Databases
===========

Each file is compared by SHA-256 with the one in the build folder of runs
16 and 17, from which rev A's sign-off run and the rev B ECO went on:

=====================  ======================  ===========
File                   SHA-256, first 16       Equal
=====================  ======================  ===========
``8_route.odb``        ``9b39a0d3f29c32f1``    yes
``8_route.def``        ``4ac381c218917b66``    yes
``9_eco.odb``          ``b5eb96290fcfcf6d``    yes
``9_eco_slew.odb``     ``33357e5f16229d36``    yes
``9_eco_hold.odb``     ``c6d01578eb16ff38``    yes
``final.odb``          ``c270eec1b1d0bdaf``    yes
``final.def``          ``0d44cac863b1467f``    yes
``final.v``            ``49fe96b080bd28e0``    yes
``final.gds``          ``c8b9cedc87d96fa1``    but for the dates
``final.spef``         ``5033f1d0e7f280d6``    but for the date
=====================  ======================  ===========

The GDS differs from run 17's only in its library and structure dates:
read record by record, with those two record types left out, its
12,757,941 records are equal. The SPEF differs only in its ``*DATE``
line.

The router's marker count after each pass was the same as in those runs:
detailed routing down to 0, and the ECO stage's full reroute 24,515,
3,176, 1,828, 44, 3, 3 and 0. The ECO stage's log equals run 16's but for
times and memory figures: 12.3 ps of setup and 4.9 ps of hold missed
before its repair, setup +1.0 ps and hold +1.4 ps at its end. It took
1 h 58 min (detailed route 1 h 50 min, peak 37.3 GB), against 1 h 26 min
in run 16.

ECO round 2 took 1 h 48 min (detailed route 1 h 43 min, peak 37.6 GB),
against 1 h 29 min in run 17, with the same marker counts after each pass
(24,396, 3,115, 1,836, 66, 5, 4, 4 and 0) and its end at setup +5.6 ps and
hold -1.5 ps; ECO round 3 and the final stage took 4 min together. The
routers ran slower than in runs 16 and 17 on the same thread count: the
stage logs equal theirs but for times and memory.

3 Views
=======

``make views`` wrote the LEF abstract and the three Liberty models in
5 min; each is equal byte for byte to the one committed under views/reva.
The netlist, the pin order files and the two SDC files among the views
equal run 17's; the SPEF differs only in its date. The clock insertion
that the models carry is 392.9 ps (SS), 306.1 ps (TT) and 256.9 ps (FF),
as in run 17.

4 Sign-off
==========

``make signoff`` then ran ``signoff run signoff/talus.toml -j 2`` in the
clone. It printed, after 1 h 46 min (its longest check, drc, 6,341 s)::

    SIGNOFF PASS talus: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` does not apply there, since the clone holds no locked limits
outside the repository; the ``record`` check passed (22 of 22 items), so
the run's figures equal those that run 17 recorded in runs/signoff.csv.
Of the own checks that follow it, ``scan_shift`` (16 chains, 9,384
flops), ``reset_xcheck`` (523 samples) and ``check_targets`` passed, and
``check_clocks`` failed as in run 17: 917 clk port registers within
39.3 ps (slow) and 34.1 ps (fast) of the mean, against 30 ps; hclk within
1.1 ps. The rev B ECO, its views and its sign-off run had not ended when
this record was written; run 20 ran them in the same clone
(runs/clean20.rst).
