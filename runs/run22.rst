.. ----------------------------------------------------------------------
.. run22.rst   Run 22: where the router's read-back markers lie, and a
..             route of the touched nets with the marked nets taken up
.. ----------------------------------------------------------------------

========================================================
Run record: run 22, ECO route of the touched nets, probe
========================================================

1 What ran
==========

Run 22 is a probe into the ECO's route of the touched nets alone (pending
row ``eco_incremental_route``), on run 21's routed database
(``8_route.odb`` and ``8_route.def``, equal byte for byte to run 16's;
runs/run21.rst, 1) on the same machine. The flow is unchanged and no
database of the flow was written again. The scripts are in
``scripts/route_probe/`` at commit ``557d6e0``; they left the tree after
it. Three routes of the ECO stage's edits ran in
copies of the flow, one at a time, at 12 threads: section 3's with
``eco_touched.patch`` applied, section 4's three with ``eco_fixed.patch``
on top of it.

2 The read-back markers lie on worker-box edges
===============================================

Run 21 found 956 markers when the router's checker read the routed
database in a new session (``check_drc.tcl``), where the route stage had
ended with 0. ``marker_boxes.py`` sets them against the gcell grid of the
routed DEF (0.57 um) and the worker boxes of the router's first pass
(7 gcells, 3.99 um):

=========================  =======  ================  ==================
Type                       Markers  Within 35 nm of   On a worker-box
                                    a gcell line      edge
=========================  =======  ================  ==================
end-of-line keep-out       661      627               617
metal spacing              157      157               157
end-of-line spacing        68       68                68
corner spacing             44       44                44
minimum width              25       25                25
short                      1        1                 1
all                        956      922               912
=========================  =======  ================  ==================

Of the 922 markers near a gcell line, 843 lie on a line whose index is a
multiple of 7; the other six residues hold 0 to 21 each. Spread at
random, about a quarter of the markers would lie within 35 nm of some
gcell line and a seventh of those on a box edge. So 912 of the 956 are
where the router joins the wires of neighbouring worker boxes, the same
place as the zero-extension end of the DRT-1231 pin in run 21 (x =
155.610 um, gcell line 273 = 39 x 7). 889 markers name one net as their
only source. The sign-off's ``drc`` check, which reads the GDS, passed on
databases of this router (runs 17 and 20); whether the 912 are shapes
that the route stage's per-box checks do not see, or shapes that the
checker builds otherwise when it reads them back, was not settled.

3 Route of the touched nets with the marked nets taken up
=========================================================

Run 21's touched-only route (the 404 touched nets and the 97 nets with
zero-extension ends on gcell lines taken up) ended with 0 markers, but
1,336 untouched nets came out with other stored wires. If those were the
router mending the read-back markers, taking up the marked nets too would
leave the other nets alone. So a copy of the ECO stage ran with
``ECO_EXTRA_NETS`` naming 424 nets: the 97, and the 329 nets that the 956
markers name (``marker_boxes.py``), 2 of them in both; 422 of the 424 are
not among the touched nets. The ECO's edits were those of run 16's and
run 21's ECO stage (86 cells to SLVT, 8 hold swaps, 206 cells added and
1 resized).

=====  ========  ===========
Pass   Markers   Time
=====  ========  ===========
1      5,326     22 min 2 s
2      2,194     23 min 3 s
3      2,130     14 min 17 s
4      19        14 min 17 s
5      4         1 min 2 s
6      4         35 s
7      0         3 min 24 s
=====  ========  ===========

Markers are the router's count at the end of each pass (DRT-0199).

The route took 1 h 18 min 43 s (peak 38.2 GB), as long as run 21's
touched-only route and run 16's reroute of every net. The stage ended with
0 router markers, as it began; after the 5 hold swaps on the new wires,
setup +9.3 ps, hold +0.9 ps and 3 electrical violations (the stage's
summary). No DRT-1231 came.

``rewired_nets.py`` compares the routed DEFs before and after, for run 22
and for run 21's touched-only route (``9_eco.def`` written from each
route's ``9_eco.odb``):

======================================  ================  ================
                                        Run 21 (97 nets   Run 22 (424 nets
                                        taken up)         taken up)
======================================  ================  ================
Touched nets (new, or other pins)       401               401
Other nets with other wire statements   1,336             1,344
- the same wires, cut otherwise         89                89
- other patches alone                   2                 3
- wired otherwise                       1,245             1,252
Of these, overlapping the bounding      849               1,203
box of a touched or taken-up net
- within 4 um of one                    229               42
- within 8 um of one                    118               7
- within 20 um of one                   49                0
- further                               0                 0
======================================  ================  ================

The ECO stage counts 404 touched nets; the comparison counts the nets
that are new or whose pins differ in the DEF, 401.

1,209 of run 22's 1,252 nets wired otherwise are also among run 21's
1,245. Taking up the 329 marked nets as well thus changed neither the
count nor, for the most part, the set of untouched nets that the router
wires otherwise, and each of them lies within 8 um of a net that the route
took up (within 20 um in run 21). They are the neighbours of the new and
taken-up wires that the router's later passes rip up and route again to
clear the markers that the new wires make, not nets that it mends after
reading them back.

4 Route of the touched nets with every other wire FIXED
=======================================================

The router rips up no net whose stored wire is FIXED, and treats its
wires as given. ``wire_type.tcl`` writes a net's wire again op by op with
another wire type (points, extensions, vias, junctions, rules and pin
links as they were; patch offsets from ``wire_rects.py``, since the
database's wire decoder gives them to no script). Marking every signal
net of ``8_route.odb`` FIXED and then ROUTED again wrote a DEF equal byte
for byte to ``8_route.def`` but for its header. The copy of the ECO stage
with ``eco_touched.patch`` then marked every net that it did not take up
FIXED before the detailed route, to mark them ROUTED again after it.

4.1 The touched nets alone
--------------------------

With the 404 touched nets taken up and 66,601 wires FIXED, the first pass
reported 247 markers at 30% of the block and 657 at 80 and 90% (1,781 at
90% in run 21's route of the unchanged database), and stopped after
22 minutes with ``DRT-1231`` on ``u_line_queue.g_entry[0].data[453]_reg/SE``,
the pin of run 21. The stage took up that pin's net and began again; the
second attempt was stopped by hand, since each further stop would cost a
pass of about 25 minutes. So FIXED wires do not keep the router from
reading a zero-extension end as a connection (runs/run21.rst, 2.4).

4.2 The touched nets and the 97 zero-extension nets
---------------------------------------------------

With the 404 touched nets and the 97 nets with zero-extension ends on
gcell lines taken up, and the other 66,504 wires FIXED:

=====  ==========================  ========  ===========
Pass   Kind                        Markers   Time
=====  ==========================  ========  ===========
1      optimization                1,175     25 min 27 s
2      optimization                55        19 min 53 s
3      optimization                42        1 min 51 s
4      guides tiles                13        6 min 56 s
5      guides tiles                13        20 s
6      stubborn tiles              12        4 min 16 s
7      guides tiles                12        20 s
8      stubborn tiles              12        5 min 5 s
11     guides tiles                12        21 s
12     stubborn tiles              12        4 min 35 s
16     guides tiles                12        18 s
=====  ==========================  ========  ===========

(Pass numbers are the router's iteration numbers plus one.) No
``DRT-1231`` came, and the markers fell to 55 after two passes, where the
routes without FIXED wires still had more than 2,000 (section 3; run 21).
But 12 markers stayed from the sixth pass on, and the route was stopped by
hand in its seventeenth pass, after about 1 h 10 min of routing, since the
router's passes run on to its end iteration whatever is left. The 12 are
where the nets that may move cannot clear the FIXED wires; a stopped
route writes no marker report, so the next route read them.

4.3 The 12 markers
------------------

The same route with the router's end iteration at 6 (``ECO_END_ITER=6``)
went through the same passes to the same counts (1,175, 55, 42, 13, 13,
12) and ended after its sixth pass with 12 markers; the stage then
stopped, as it must with more markers than before, and wrote
``9_eco_failed.odb`` and the marker report:

- 8 shorts on M2, each between one of the nets of the 206 cells that the
  ECO added and one FIXED untouched net;
- at one spot, a metal spacing and 3 end-of-line keep-out markers on M2
  between a new net and a FIXED net.

So all 12 lie where a new cell's wires on M2 meet another net's FIXED
wire, which the router may not move. Of the untouched nets, ``net_diff.py``
and ``rewired_nets.py`` on the DEF of ``9_eco_failed.odb`` found 2 with
other wires (``net10773`` and ``u_data_col2.chain[413]``, both overlapping
a routed net); why these two changed, with FIXED wires, was not read. The
other 66,502 untouched nets kept their stored wires statement for
statement.

5 What it means
===============

- The route of the touched nets in a new session ends with 0 markers once
  the nets whose stored wires end with zero extension on a gcell line are
  taken up too (runs 21 and 22); the read-back markers need not be.
- The untouched nets that come out wired otherwise, about 1,250 of 66,842
  in both runs, are neighbours of the routed nets, within one or two worker
  boxes. The options of this OpenROAD's ``detailed_route`` hold none that
  keeps them as they are; without FIXED wires, a route of the touched nets
  alone, as the pending row's target asks, is not reached, and the change
  stays local to the ECO's edits.
- It saves no time: the router's first three passes visit the whole block
  whatever is left to route.
- With every other wire FIXED, the router leaves the untouched nets as
  they are (all but 2 of 66,504) and clears all but 12 markers in two
  passes, but it cannot clear those 12, each between a new net and a
  FIXED wire on M2 (sections 4.2 and 4.3). A route that then takes up the
  9 untouched nets that such markers name and routes again with the rest
  FIXED has not been tried; nor has it been tried on ECO rounds 2 and 3
  or on the rev B ECO.
- The flow keeps the reroute of every signal wire, which the sign-off runs
  of both revisions used; adopting the local route would need rev A's ECO
  rounds, the rev B ECO and both sign-off runs again (about 9 h), and that
  was not run. The pending row ``eco_incremental_route`` stands, with this
  run in its text.

Reports read for this record: the stages' logs, ``9_eco_summary.txt`` of
section 3's route, the marker report of section 4.3, the outputs of ``marker_boxes.py`` and
``rewired_nets.py`` quoted above.
Nothing of the sign-off was run.
