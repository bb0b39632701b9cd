.. ----------------------------------------------------------------------
.. closure.rst   Closure of rev A by violation class
.. ----------------------------------------------------------------------

==========================================
Run record: closure of rev A, run 15
==========================================

1 Runs
======

Sign-off run D of run 14 failed ``routing``, ``slack`` and ``electrical``,
and the own clock check failed beside it. Run 15 carries a fix for each class
from the floorplan on. The synthesized netlist of run 14 is reused unchanged.
The runs are listed in runs/runs.rst.

===  ==========  ===============================================================
Run  Commit      What ran
===  ==========  ===============================================================
14   47d615d     ECO trial on a copy of run 14's routed database: cause of the
                 1.2 million markers, hold swaps and buffers, no detailed route
                 to the end
15a  8499d7f     Clock tree with the port registers balanced at both corners
                 (kept)
15b  8499d7f     Clock tree with the free-running port registers grouped by
                 interface (withdrawn)
15   ad9590e     Floorplan to the detailed route with the fixes of section 2;
                 its first ECO route (touched nets only) was stopped
15   68c24a2     ECO stage again on run 15's routed database, with every
                 signal wire routed again (section 2.4), final stage, views
                 and the full ``signoff run``
===  ==========  ===============================================================

2 Causes and fixes
==================

2.1 Slew on the scan-enable tree
--------------------------------

The tree stage copies each clock gate once for every group of registers and
connects each copy's SE pin to the scan-enable net of its gate, after the
stitch stage has buffered that net. The tree stage's ``repair_design`` then
ran with ``scan_en`` held at 0 by the functional constraints, so the added
loads were never repaired. Run 14 left 459 to 492 pins over 0.32 ns, worst
3.26 to 3.40 ns at the gate copies. The tree and route stages now lift the
case analysis on ``scan_en`` and ``scan_mode`` around ``repair_design``, as
the stitch stage does. Run 15's tree stage found 19 slew and 1 capacitance
violations to repair, and its route stage 71.

2.2 Routing markers at the tag stacks
-------------------------------------

The 4 M4 spacing markers of run 14 sat at y = 294.720 to 294.768 um, inside
the x range of each tag stack's pin edge. The floorplan placed the lowest tag
macro at ``tag_top - 2 tag_h - stack_gap``, which is the data column's top,
so each tag stack rested on a data macro with no gap. The lowest tag pin
(``rd_out[0]``) lies 48 nm above the tag's edge, and the data macro's M4
obstruction is wide metal, which asks 72 nm (the kit's spacing table). The
floorplan now derives the tag-to-data gap from those two figures in whole
rows and keeps at least the 0.54 um stack gap of the data columns, which
route clean. The array moves down by 0.54 um. A first attempt closed the
gaps between stacked macros with M4 obstructions instead, and was withdrawn
once the report showed that the tag stacks had no gap to close.

2.3 Shift-mode reset outputs
----------------------------

rst_n reached ``refill_ready``, ``miss_valid`` and ``bundle_valid`` through
the scan-mode reset bypass with no register between, and missed one core
period less the 4 ns output budget by 3.70 ns. The tester holds rst_n
deasserted through the shift, so the shift constraints now hold it at 1 by
case analysis, with that reason, and the shift-mode rst_n bound and crossing
entry are removed. ``signoff run --only sdc,constrained,crossings`` on run
14's database passed all three (23, 19 and 7 items). No RTL change was
needed.

2.4 ECO with added cells
------------------------

The ECO of run 14 that added 50 hold buffers and 51 resized cells reached
1,208,046 markers after 30% of the first pass. It had extracted parasitics
and then edited the same database in memory. Extraction drops the router's
patches: 45,124 of 67,684 routed nets lost 110,856 patches. A DRC of a
10 x 10 um box at (30, 30) um found 0 markers on the routed database and
16,220 on the one the ECO had routed. The database had no fill, and the
incremental global route took up only the edited nets (418 for 414
touched).

The ECO stage now extracts in a session of its own and edits a clean copy
that reads the SPEF. Failing setup paths get SLVT swaps, failing hold paths
get slower-threshold swaps (SLVT to LVT, LVT to RVT) where setup keeps 5 ps,
and only what remains gets hold buffers, legalized with the other cells
locked and routed incrementally. On run 14 the swaps took setup from
-29.1 to +3.9 ps (111 cells) and hold from -7.2 to -3.9 ps (11 cells).

Run 15's first ECO routed the 330 touched nets alone and kept every other
wire. Its router stopped four times with DRT-1231 (a pin without access
point), each time in its third pass, on scan pins of untouched flops
(``u_line_pair.lp_data[292]_reg/SE``,
``u_line_queue.g_entry[2].data[17]_reg/SI``,
``u_fetch_queue.g_entry[2].stored[215]_reg/SE``,
``u_line_pair.lp_data[587]_reg/SI``). The stage then took up that net's
wires and ran the router again in the same session. Each new attempt
started from the state of the failed one: the markers after the first pass
rose from 3,029 to 5,127, 7,241 and 9,343, and the route was stopped after
2 h 30 min. From the router's source, the error is raised when none of a
pin's access points lies inside the worker's box. The third pass rips up
every net near a marker, untouched ones too, and an old wire can then end
on a pin at a point that this session's pin access did not give it. The
ECO session's pin access found 596 unique instances against 597 in the
detailed route stage, so the points can differ. No test has proven this
reading.

The ECO stage now takes up every signal wire once the touched nets have
their new guides, and the detailed router routes the whole block again
along the kept guides against one pin access, as the detailed route stage
does. Threshold swaps then run once more on the extracted new wires, since
they change no wire. This is not the incremental route of the touched nets
alone that the ECO was meant to be, and that item stays open; the cause
above is the first thing to test (each retry in a fresh session, and the
nets on pins whose access changes taken up at the start).

2.5 Port-register spread and insertion
--------------------------------------

Run 14's port registers lay within 32.8 ps (slow) and 43.7 ps (fast) of the
mean, against 30 ps. Its tree-stage database shows the cause. The 256
free-running refill registers at the north-east sit behind one regional
buffer, reached over two long trunk segments of about 65 ps each. Their
offsets are -14 to +14 ps at the slow corner but +9 to +43 ps at the fast
corner, because wire delay does not shrink with the cells. The balance loop
judged the slow corner alone, and its delay buffers put some registers 39 ps
late at the fast corner.

Two changes were tried. Run 15a judges each leaf by the mean of its two
offsets, delays early leaves and gives late ones their own buffer one level
up, and undoes a round that makes the worst offset larger. At the tree stage
it took the worst offset from 63.7 to 47.8 ps and was kept. Run 15b put the
free-running port registers behind one buffer for each interface. The tree
builder then balanced those subtrees apart: the mean insertion rose from 465
to 587 ps and the worst port offset to 108.5 ps at the fast corner, so it
was withdrawn.

The insertion is about 440 ps at the slow corner, not the 300 ps first
estimated. Run 15's tree spends about 80 ps between the clk pin and the
root, and up to five delay buffers (about 145 ps) on the near branches,
which the tree builder adds to match the sinks 300 um north of the pin. A
gated register also has its gate and two buffer levels below it (about
70 ps). The plan's figure is corrected with this cause.

3 Run 15 figures
================

The following table gives run 15's figures by stage, from the stage reports
and logs (slow corner for setup, fast for hold).

==================  ==========  ==========  ==========================================
Stage               Setup ps    Hold ps     Other
==================  ==========  ==========  ==========================================
Tree                -28.1       +2.6        1,699 clock buffers, 4,875 hold buffers;
                                            port offsets -30.4 to +44.0 (slow),
                                            -13.9 to +48.1 (fast)
Global route        -145.5      -18.5       before repair, no overflow
Global route        -3.8        +2.5        after repair (run 14: -58.4 and +3.6)
Detailed route      \-          \-          0 router markers (run 14: 4), 923 mm of
                                            wire, 1 h 16 min at 12 threads, peak
                                            34.7 GB in its own session
ECO, extracted      -16.3       -4.4        routed database before the ECO; 16 slew
                                            and capacitance misses (functional mode)
ECO, extracted      +1.1        -4.4        after 42 SLVT swaps and 1 hold swap
ECO route           +1.7        +1.2        after 36 slew buffers on 26 nets, 133
                                            hold buffers and 1 resize, every signal
                                            wire routed again: 0 markers, 923 mm,
                                            1 h 39 min at 12 threads, peak 38.5 GB;
                                            no swap needed on the new wires
Final, extracted    +1.7        +1.2        4 pins over the 0.32 ns slew limit
                                            with the scan case lifted
==================  ==========  ==========  ==========================================

The first ECO route of run 15 (touched nets only) was stopped as section
2.4 describes. The second ran the ECO stage of commit ``68c24a2`` on the
same routed database: the same swaps and buffers, then every signal wire
routed again. The final database has 0 router markers, setup +1.7 ps at
the slow corner and hold +1.2 ps at the fast corner, from the final
stage's own extraction with both corners read.

Four pins stay over the 0.32 ns slew limit in the final stage's report:

- ``_83248_/A`` and ``_83249_/A``, 358 ps, on net ``_42014_``. One
  TIELOx1 drives 34 pins across the block, because synthesis maps each
  constant to a single tie cell (``hilomap -singleton``) and no stage
  splits its fanout. An SLVT tie changes nothing. The fix is a tie cell
  beside each load after global placement (``repair_tie_fanout``), which
  needs a new run from the placement.
- ``u_realign.u_gate.u_icg/SE`` (322.8 ps) and
  ``u_realign.u_gate.u_icg_split390/SE`` (320.5 ps), on a scan-enable net
  of 19 pins driven by a repair buffer (``wire21697``, BUFx4f, LVT). The
  ECO's ``repair_design`` judged the wires before the block was routed
  again. Tried on the final database, an SLVT swap of that buffer takes
  both pins under the limit with setup and hold unchanged. The ECO stage
  now makes such swaps on the new wires (``electrical_swaps``); run on run
  15's final database it swapped that one driver and left the two tie pins.

The placement stage now runs ``repair_tie_fanout`` after global placement.
Run to the stitch stage on run 15's scan database, it added 50 tie-low and
3 tie-high cells, the scan chains stitched as before, and the placement
setup slack stayed at +10.2 ps. Neither fix has been through a routed run
or a sign-off.
