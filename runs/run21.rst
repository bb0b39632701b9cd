.. ----------------------------------------------------------------------
.. run21.rst   Run 21: rev A to detailed routing on a new machine, and
..             the probes into the ECO's route of the touched nets
.. ----------------------------------------------------------------------

================================================================
Run record: run 21, rev A to detailed routing, ECO route probes
================================================================

1 What ran
==========

The machine had been replaced, so the build folder was empty. ``make
detail`` on commit ``db1dd20`` (no flow input changed since run 16) ran
synthesis to detailed routing on the 15-core, 48 GB machine: synthesis to
global routing in 35 min, detailed routing in 1 h 34 min at 12 threads
(peak 35.0 GB), with markers 24,326, 3,103, 1,837 and so on down to 0.

Every file that it wrote is equal byte for byte (SHA-256) to run 16's, as
in runs 18 and 19:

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
``8_route.odb``        ``9b39a0d3f29c32f1``
``8_route.def``        ``4ac381c218917b66``
=====================  =====================

The ECO stages, the final stage, the views, the rev B ECO and the sign-off
runs were not run on this machine in this run.

2 Probes into the route of the touched nets alone
=================================================

The ECO stages route every signal wire again (pending row
``eco_incremental_route``). Runs 15 and 16 had read the cause as access
points that differ from session to session. The probes below ran on run
21's routed database, each in an OpenROAD session of its own, from the
scripts in ``scripts/route_probe/`` (patches are applied to a copy of the
flow); the flow is unchanged. Those scripts left the tree after commit
``557d6e0``, which holds them.

2.1 Pin access is the same in every session
-------------------------------------------

``pin_access`` was run in new sessions and the preferred access point of
every connected signal pin (224,970 pins) was written out
(``scripts/route_probe/pin_access_dump.tcl``):

- on ``8_global.odb`` (no wires) and on ``8_route.odb`` (every wire): the
  two lists are equal byte for byte;
- on ``8_global.odb`` with the first instance of the largest flop class
  (``u_ahb.clear_pending_reg``, SDFHx1, one of 9,384) swapped to the SLVT
  flavour before pin access: no other pin's access point moved.

In one session, after ``pin_access``, a threshold swap, a resize and a new
buffer got their access points at ``global_route -end_incremental``, and
the swapped cell kept its own (a one-off check whose script is not kept).

So the route stage and a later session give the cells the same access
points, and the reading of runs 15 and 16 does not hold.

2.2 The router's checker on the routed database
-----------------------------------------------

``drt::check_drc`` on ``8_route.odb`` in a new session reports 956
markers, where the route stage ended with 0:

=========================  ======  =========================================
Type                       Count   Layers
=========================  ======  =========================================
end-of-line keep-out       661     M2 317, M3 209, M5 69, M4 56, M6 10
metal spacing              157     M2 86, M3 40, M5 13, M4 10, M1 6, M6 2
end-of-line spacing        68      M2 to M5
corner spacing             44      M2 to M5
minimum width              25      M3 20, M2 3, M4 2 (slivers of 9 to 18 nm)
short                      1       M4, a read data pin of a data macro
=========================  ======  =========================================

889 of them name one net alone, so the router finds fault with a net's
own wires as it reads them back. The sign-off's ``drc`` and ``routing``
checks passed on the databases routed by this router (runs 17 and 20).

2.3 The router on the unchanged database
----------------------------------------

A copy of the ECO stage (``scripts/route_probe/eco_unchanged_pass.patch``)
ran ``detailed_route`` on ``8_route.odb`` right after reading it, before
any edit, so that nothing was there to route.
The first pass reported 758 markers at 30% of the block, 1,293 at 50% and
1,781 at 80 and 90%, and stopped after 26 minutes (peak 34.1 GB) with
``[ERROR DRT-1231] Pin u_line_queue.g_entry\[0\].data\[453\]_reg/SE does
not have access point``. That is the pin, and about the marker count,
at which run 16's route of the touched nets alone stopped (1,885 markers
at 90%). So the markers and the stop come from reading the routed
database in a new session, not from the ECO's edits.

2.4 The failing pin
-------------------

The SE pin of that SDFHx1 (at 154.386, 102.870 um, orientation MX) has an
M2 bar from x = 154.597 to 155.615 um, and its preferred access point
is at x = 155.601 um. Its net ``net15899`` runs along the bar on M2, and the
routed DEF stores that wire as two pieces split at x = 155.610 um, the
eastern one starting there with zero extension. 155.610 um is 273 gcells
of 0.57 um, a boundary between worker boxes of the router's first pass
(7 gcells). Read back, the zero-extension end lies on the pin in the
eastern box, and the router raises DRT-1231 when a worker box holds none of
the access points of a pin that a wire in it reaches. In the routed DEF,
18,221 wire ends have zero extension; 110 of them lie on a gcell line,
on 97 nets.

2.5 The route of the touched nets with those 97 nets taken up
-------------------------------------------------------------

A copy of the ECO stage with ``scripts/route_probe/eco_touched.patch``
ran on run 21's ``8_route.odb`` with ``ECO_EXTRA_NETS`` naming those 97
nets (``scripts/route_probe/zero_extension_nets.py``). Its edits were
those of run 16's ECO stage: 86 cells to SLVT, 8 hold swaps, 206 cells
added and 1 resized, 404 nets touched. It took up the wires of the 404
touched nets and of the 97 and routed in the same session at 12 threads:

=====  ===========  ========================================
Pass   Markers      Note
=====  ===========  ========================================
1      3,266        26 min 36 s; the whole block is visited
2      2,129
3      2,123
4      0            first pass that rips up nets at markers
=====  ===========  ========================================

No DRT-1231 came. The route took 1 h 18 min 21 s (peak 38.1 GB), as long
as run 16's reroute of every net (1 h 18 min), because the router's first
three passes visit the whole block whatever is left to route. The stage
ended with 0 router markers, as it began, setup +4.6 ps and hold 0.0 ps
after 5 hold swaps on the new wires, and 3 slew pins (run 16's ECO stage:
+1.0 ps, +1.4 ps and the same 3 pins, which ECO round 2 mends).

``scripts/route_probe/net_diff.py`` compared the nets of the two DEFs:
of 66,842 nets, 65,238 kept their pins and wires; 206 are new, 195 have
other pins (the touched nets), 73 of the 97 were routed again otherwise,
and 1,336 other nets are stored with other wires (the comparison is of
the stored statements, so a wire cut into other pieces counts too); the
router took them up where it mended the markers that it reads on the
routed database.

3 What it means
===============

The route of the touched nets alone stopped in runs 15 and 16 because
the router, started on its own routed database in a new session, stops on
a pin that a stored zero-extension wire end reaches across a worker-box
boundary, and because its checker finds markers on the stored wires. Pin
access and the ECO's edits are not the cause.

Taking up the few nets with such ends lets the touched-only route end
with 0 markers, but it is not the touched nets alone (1,336 other nets
come out with other stored wires), and it saves no time. The flow keeps the reroute of every
signal wire: changing it would need rev A's ECO rounds, the rev B ECO and
both sign-off runs again, about 9 h of the machine, and that was not run.
The pending row ``eco_incremental_route`` stands with this cause.

The comment in ``flow/eco_route.tcl`` still gives run 15's reading of the
cause (access points that differ between sessions), which these probes
refute; it is left as it is so that the ECO stage's inputs stay those of
the signed-off runs.
