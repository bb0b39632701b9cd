.. ----------------------------------------------------------------------
.. clean18.rst   Run 18: rev A from a clean clone, to global routing
.. ----------------------------------------------------------------------

=============================================
Run record: run 18, rev A from a clean clone
=============================================

1 What ran
==========

A clean clone of commit ``c2f9a9e``, with its own empty build folder, ran
``make route`` (synthesis, floorplan, power grid, scan, placement, scan
stitching, clock tree and global routing) on the 15-core, 48 GB machine,
beside the rev B sign-off run (``signoff run -j 2``), in 32 min 28 s:
synthesis 2 min 15 s, placement 6 min 47 s, clock tree 7 min 55 s, global
routing with its repair 11 min 19 s.

2 Result
========

The netlist and every database that it wrote are equal byte for byte
(SHA-256) to those of run 16 in the build folder from which run 17 and
the rev B ECO went on:

=====================  =====================
File                   SHA-256, first 16
=====================  =====================
``1_synth.v``          ``0af11a173624d972``
``2_floorplan.odb``    ``68192e5842814d92``
``3_pdn.odb``          ``4cb0021e4770ccd1``
``4_scan.odb``         ``edf7749202286288``
``5_place.odb``        ``d2e7852fd33bb771``
``6_stitch.odb``       ``b02b26b128d1e69b``
``7_cts.odb``          ``1218a89f1bb15985``
``8_global.odb``       ``160a50cbb456e8ce``
=====================  =====================

Global routing: 0 overflow on every layer, 1,054,620 um of wire; slack
-143.0 ps setup and -8.8 ps hold before repair, +5.6 ps and +4.8 ps
after it (log ``8_route.log`` of the stage), as in run 16.

3 Not run
=========

Detailed routing, the ECO stage, ECO rounds 2 and 3, the final stage,
the views, the rev B ECO and both sign-off runs were not run from this
clone: they take about 9 h of the machine, and the router cannot share
it with a sign-off run for memory. So ``make signoff`` from a clean
checkout has not reached a verdict.
