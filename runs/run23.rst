.. ----------------------------------------------------------------------
.. run23.rst   Run 23: ECO stage with the route of the touched nets
.. ----------------------------------------------------------------------

==================================================
Run record: run 23, ECO route of the touched nets
==================================================

1 What ran
==========

Run 23 is the ECO stage (``make eco``) with a new route of the touched
nets in flow/eco_route.tcl, on run 21's routed database (``8_route.odb``,
equal byte for byte to run 16's), on the same machine, at 12 router
threads, three times (23a to 23c), each stopped after its second round.
The new route is on branch ``eco-touched-route`` (commits ``1940cf4`` and
``9bd1320``). The flow on main keeps the reroute of every
signal wire that the sign-off runs of both revisions used, and its files
are unchanged.

The new route works as follows:

- The touched nets, the nets of every added, resized or moved cell, and
  the untouched nets whose stored wires end with zero extension on a gcell
  line are taken up. The last are found by query of the stored wires, with
  the gcell grid of the database. On ``8_route.odb`` the query gives 97
  nets, the same list as the DEF reading of run 21.
- Every other signal net's wire is written again with the type FIXED, so
  that the router neither rips it up nor routes it again, and ROUTED after
  the route. The patch offsets, which the wire decoder gives to no script,
  are read from the stored opcodes, so no DEF is needed.
- The router runs 8 passes a round. Where markers stay, the next round
  takes up the nets that they name. A clock net is never taken up.
- The stage fails when it ends with a marker, or when a net that it did not
  take up has a wire that differs, opcode by opcode, from the one it read.
  It writes a short summary (nets taken up by cause, wires FIXED, untouched
  nets rewired, markers, global-route overflow, route time, peak memory).

``make test-eco-route`` on that branch checks the wire handling on
``8_route.odb`` without routing. Its output on ``9bd1320``::

    test: 66799 wires FIXED and ROUTED again in 49 s, 0 differ
    test: the moved point on _01000_ is found
    test: 97 nets with zero-extension ends on gcell lines
    test: the marker reader refuses an unreadable line (...)
    test-eco-route: all four checks hold

So the comparison of untouched wires passes on a round trip and fails on a
wire with one point moved, and the marker reader refuses a line that it
cannot read.

2 The first round
=================

The ECO's edits were those of runs 16, 21 and 22 (86 cells to SLVT,
8 hold swaps, 206 cells added and 1 resized, 404 nets touched). The route
took up 501 nets (404 touched, 97 zero-extension) and wrote 66,504 wires
FIXED. No DRT-1231 came. The first round went exactly as run 22's FIXED
probe did:

=====  ==========  ========  ===========
Pass   Kind        Markers   Time
=====  ==========  ========  ===========
1      optimize    1,175     19 min 1 s
2      optimize    55        18 min 40 s
3      optimize    42        1 min 48 s
4      tiles       13        6 min 55 s
5      tiles       13        18 s
6      stubborn    12        4 min 15 s
7      tiles       12        20 s
8      stubborn    12        4 min 14 s
=====  ==========  ========  ===========

The round's route took 55 min 35 s, with a peak of 41.1 GB, as long as the
reroute of every wire (run 16: 1 h 18 min for the whole stage). The 12
markers are all on M2, each between one net of the ECO's new cells and
one untouched net (two of them clock nets):

==============================  ==========================================  ====================
Type                            Nets                                        Box, lower left (um)
==============================  ==========================================  ====================
Short                           ``_41518_``, ``net21680``                   (74.803, 42.696)
Short                           ``...write_data[161]``, ``net21570``        (149.899, 274.896)
Short                           ``net15680``, ``net21550``                  (148.558, 297.036)
Short                           ``u_data_col0.chain[27]``, ``net21601``     (36.067, 99.936)
Short                           ``clknet_leaf_11_clk_free_1_2``,            (151.195, 318.906)
                                ``net21638``
Short                           ``clknet_port_late3``, ``net21562``         (143.851, 305.946)
Short                           ``_23199_``, ``net21709``                   (79.627, 32.976)
Short                           ``net11349``, ``net21678``                  (68.395, 46.476)
Metal spacing and 3 end-of-     ``_28085_``, ``net21563``                   (106.583, 78.876)
line keep-out
==============================  ==========================================  ====================

3 Further rounds
================

Three ways of clearing them were run, each from the start of the stage:

- Run 23a, with the first version of the route, which moved cells only
  off a marker against a clock net that came back: the second round took
  up the 16 nets that the markers name. Its passes gave 29, 16, 14, 14 and
  14 markers (41 min 19 s), on the same 16 nets. The third round moved
  three new cells and was stopped.
- Run 23b (``1940cf4``): the second round took up the same 16 nets and
  moved the 10 cells that the ECO had added on them two rows up (0.54 um,
  legalized with every other cell locked). Its passes gave 35, 13, 13, 12,
  12 and 12 markers (about 40 min), the same 12 markers, at boxes equal to
  the first round's to the nanometre. It was stopped in its third round.

- Run 23c (``9bd1320``): the second round also took up every untouched
  signal net whose stored wire comes within 1 um of a marker, 1,083 nets
  in all, and moved only the three new cells on the nets of the two clock
  markers. Its first round took 1 h 1 min, beside a CI run. Its second
  round gave 418, 89, 26, 12, 12 and 12 markers (44 min 30 s), again the
  same 12 at the same boxes. It was stopped in its third round.

With both nets of each marker routed again, the new cells moved, and the
untouched neighbours within 1 um routed again, the router ends on the same
12 markers, so the shapes that it cannot clear are neither the new cells'
pins nor the old wires of the nets around them. In run 22's route without
FIXED wires, where it could rip up any net, it cleared markers of this
kind. A query of ``8_route.odb`` for the cells under
each box found them on pins of existing cells whose nets the ECO changed,
or beside such pins:

==========================  ====================================================
Box, lower left (um)        Cells under the box in ``8_route.odb``
==========================  ====================================================
(106.583, 78.876)           ``u_line_queue.g_entry[7].data[202]_reg``, whose SI
                            pin (net ``_05256_``) the ECO's hold buffer on
                            ``net21563`` now drives
(36.067, 99.936)            ``u_line_pair.lp_data[146]_reg`` (SI on ``_08927_``)
(143.851, 305.946)          ``u_miss.refill_hold[70]_reg``
(149.899, 274.896)          the inverters that drive ``write_data[160]`` to
                            ``write_data[162]`` of a data macro
(74.803, 42.696)            ``_82564_`` and ``_82567_`` (driver of ``_41518_``)
(151.195, 318.906)          ``clkbuf_leaf_11_clk_free_1_2`` and ``hold21326``
(148.558, 297.036)          the buffers ``wire15767`` and ``wire15769``
(68.395, 46.476),           no cell
(79.627, 32.976)
==========================  ====================================================

Why the router cannot clear these 12 while the reroute of every wire
(run 16) ends with 0 was not settled. The next step is to read the access
points and shapes at these pins in the database that a stopped round
leaves, before any wider take-up is tried.

4 What it means
===============

- The route of the touched nets with every other wire FIXED reads back the
  routed database without DRT-1231 and reaches 12 markers in its first
  round. Neither the nets that the markers name, nor the ECO's cells on
  them moved, nor the 1,083 untouched nets within 1 um clear them: the
  router ends each round on the same 12 boxes, most of them at pins of
  existing cells whose nets the ECO changed.
- A further round costs about 40 minutes, because the router's first two
  passes visit the whole block however few nets are left. The route of the
  touched nets therefore saves no time against the full reroute; what it
  gains is that the untouched wires stay as they were.
- The flow on main is unchanged: the ECO stages of both revisions still
  route every signal wire again, and the pending row
  ``eco_incremental_route`` stands with this run in its text. Adopting the
  new route needs a run that ends with 0 markers, then rev A's ECO rounds,
  the rev B ECO and both sign-off runs again.

Reports read for this record: the stage logs of runs 23a, 23b and 23c
(router passes, marker lists, cell moves, nets taken up) and the marker
reports of both rounds of runs 23b and 23c. Nothing of the sign-off ran, and no database of the flow on main
was written.
