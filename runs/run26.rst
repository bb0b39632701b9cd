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
had run as trial E (18:17 to 19:24 UTC, niced beside run 25's detailed
route). Detailed routing ran from 19:27 to 21:25 UTC at 12 threads, peak
35.6 GB, for 30 minutes of it beside a CI run of a clean clone. The ECO
stage started at 21:25 UTC.

2 Figures by stage
==================

Setup is at the slow corner and hold at the fast corner, from the stage
reports and logs of run 26, against run 16.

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
ECO                 +1.1        -4.5        after 50 SLVT swaps and 2 hold swaps
                                            (run 16: +1.2 after 86 swaps)
==================  ==========  ==========  =============================================

The extracted figures of the routed database were read in a separate
OpenSTA session on ``8_route.odb`` with the ECO stage's own
``9_eco_before.spef``, because the stage writes its summary only at its end.
The ECO stage's log reads::

    ECO setup round 1: 50 cells to SLVT, worst setup 1.1 ps
    ECO hold round 1: 6 cells tried, 2 kept, worst hold -4.5 ps
    [INFO RSZ-0038] Inserted 33 buffers in 26 nets.
    [INFO RSZ-0032] Inserted 136 hold buffers.
    ECO: 169 cells added, 0 removed, 1 resized, 327 nets touched

It then took up the wires of all 67,872 signal nets for the detailed route
again, as the flow does in every ECO stage.

3 What was not run
==================

The ECO stage's route, ECO rounds 2 and 3, the final stage, the views, rev B
and ``signoff`` had not run when this record was written. Setup and hold on
the present RTL are therefore not yet met on an extracted database.
