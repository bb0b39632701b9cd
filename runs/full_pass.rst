.. ----------------------------------------------------------------------
.. full_pass.rst   First full pass from RTL to GDS and sign-off
.. ----------------------------------------------------------------------

==================================================
Run record: first full pass to GDS and sign-off
==================================================

1 Runs
======

Five runs make up the first full pass and its follow-up. Each is listed in
runs/runs.rst.

===  ==========  ===============================================================
Run  Commit      What ran
===  ==========  ===============================================================
8    17ff1cb     Clock tree, global route and detailed route of the netlist
                 before RTL freeze (the placed database of run 4), with the
                 hold repair of commit ``20c3853``
9    20c3853     Two clock tree trials on a copy of the stitched database of
                 run 8, both withdrawn
10   20c3853     Every stage from synthesis of the frozen RTL to GDS, then the
                 full ``signoff run`` and the project's checks
11   b1c3b0a     Placement of the frozen netlist with stray gates put back
12   8f779f7     Synthesis and placement with the way-select chain kept in
                 order
===  ==========  ===============================================================

Run 10 routed without repair on global-route parasitics (``ROUTE_REPAIR=0``,
commit ``ca07c1b``), so that the pass reached GDS and sign-off within its
time. Its timing is therefore that of the clock tree stage carried through
routing, and not a closure attempt.

2 Run 8, the netlist before freeze
==================================

The clock tree stage gave -35.4 ps of setup and +4.9 ps of hold, as in run 7.
Global route had no overflow, and repair on its parasitics first stopped::

    [INFO RSZ-0046] Found 6684 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.
    Error: route.tcl, 87 RSZ-0060

The worst hold endpoints were the data macros' address pins (-56.8 ps), fed
from registers whose clock arrives before the macros' own. The repair used a
15 ps margin and a 5% buffer cap, while the tree stage used 5 ps. With the
margin at 5 ps and the cap at 20%, repair left +3.4 ps of setup and +4.8 ps
of hold at global route. Detailed routing then started, and its process was
killed by the kernel 10 minutes in (make's error 137), because a mutation
run, a clock tree trial and a placement ran beside it. The router alone takes
36 GB at 8 threads, and the sign-off's RTL comparison takes two processes of
17 GB each, so on this 48 GB machine either runs alone.

3 Run 9, clock tree trials
==========================

Two changes to the tree stage were tried and withdrawn.

* SRAM clock pins fed from the tree net whose estimated arrival, plus a
  buffer and the wire to the macro, came closest to 10 ps before the mean
  register arrival. The estimate leaves out the load that a long wire adds
  to its feed, and three rounds of correction did not converge. The macros
  ended 0 to 107 ps late, against -5 to +79 ps with the nearest-leaf rule.
* Late port registers moved one level up the tree. The spread of port
  registers stayed at -27 / +45 ps (slow) and -7 / +84 ps (fast), against
  -14 / +59 and -10 / +75 ps without the move.

4 Run 10, placement and clock tree
==================================

The frozen netlist placed with -183.3 ps of setup slack at the slow corner,
against +11.6 ps for run 4. The worst path is the way select, and the
placement shows why::

    _77265_   AO22x2   placed at  20.4,   7.3 um
              inputs from the column 3 macros and hit buffers near 150, 290 um

The routability pass of global placement had pushed way-select gates out of
the crowded channels into the east strip and the corners, up to 200 um from
every cell they connect to. Run 11 puts every logic gate that lies more than
40 um from the median of its neighbours on small nets back at that median
before repair (2,623 gates). That is in the flow from commit ``b1c3b0a``, after
run 10.

=============================  ==============  ==============
Figure                         Run 10          Run 11
=============================  ==============  ==============
Worst setup slack, slow        -183.3 ps       -120.8 ps
Total negative setup slack     -5,179 ps       -1,499 ps
Logic cells                    57,360          57,858
Utilization after repair       49.8%           49.9%
=============================  ==============  ==============

The remaining -120.8 ps is still the way select, and the placed cells show
two causes::

    AND4 (hit, tag bank 1)   148.0, 286.7 um
    AO22 (way select)        130.2, 155.8 um     bottom of column 3
    AO221 (way select)       117.8, 300.8 um     top of column 3
    OA21, AO21 (bank order)   75.8,  75.3 um     between the channel mouths

Synthesis builds each column's AND-OR in its own order, so the path runs down
the column and back up instead of once down it, as the architecture plan's
chain does. The bank-order select then pulls the line pair bit between the two
channel mouths, 75 um from column 3.

Run 12 keeps the chain's order through synthesis: the chain wires of each data
column carry a keep attribute, so ABC maps each stage on its own and cannot
gather the four ways into gates of its choosing. The RTL is unchanged. The
placement then meets timing, and the channels hold their chains (runs/
placement_run12.png).

=============================  ==============  ==============
Figure                         Run 11          Run 12
=============================  ==============  ==============
Cells after synthesis          50,599          51,218
Worst setup slack, slow        -120.8 ps       +10.0 ps
Total negative setup slack     -1,499 ps       0 ps
Logic cells after repair       57,858          54,897
SLVT share of logic cells      12.1%           16.9%
Utilization after repair       49.9%           49.1%
Stray gates put back           2,623           945
Global-route wire estimate     1,564 mm        967 mm
=============================  ==============  ==============

The worst path of run 12 is still the way select, from a bank 1 tag macro to
the line pair register, with +10.0 ps. The floorplan check and the early
sign-off checks pass on it. The bank-order select between the mouths is left
as it is.

The clock tree of run 10 gave the following arrivals, from
``build/talus/reports/7_cts_clock.txt``.

===================  ==============  ==============
Sinks                Slow            Fast
===================  ==============  ==============
Mean insertion       410.3 ps        264.1 ps
All registers        -46.0 / +47.7   -30.8 / +58.4
Port registers       -13.9 / +47.7   -3.9 / +58.4
SRAM clock pins      -2.5 / +67.5    +7.6 / +45.8
===================  ==============  ==============

After repair at the tree stage, setup was -250.9 ps (TNS -42.5 ns) and hold
+5.0 ps with 4,504 hold buffers. Global route had no overflow, and before
repair read -803.9 ps of setup and -304.5 ps of hold, the worst hold at the
line pair register. Repair on those parasitics had not finished its hold pass
after 10 minutes, and was stopped for the pass without repair.

5 Run 10, detailed route
========================

Detailed routing started from the unrepaired global route and was stopped at
the start of its third pass, because its pace (30 minutes for the first pass
and 45 for the second, 38.6 GB at 8 threads) left no time for fill, GDS and
the sign-off run. No routed database exists, so ``signoff run`` has not judged
this layout. The markers after each pass were as follows.

=========================  ============  ============
Marker                     Pass 1        Pass 2
=========================  ============  ============
All                        48,806        15,298
Rect Only, M5              7,004         6,026
Rect Only, M4              2,699         2,562
Rect Only, M2              1,053         1,260
Metal spacing, M3          2,880         1,071
eolKeepOut, M2             6,146         926
=========================  ============  ============

Every class but Rect Only fell by two thirds or more in the second pass. Rect
Only on M2, M4 and M5 hardly moved, which points at a conflict between the
router's shapes and a fixed shape (the M5 straps over the macros and their
vias are the first suspects), and it needs a look at the marker locations
before the next routing run. The wire was 1,612 mm after the first pass,
against 1,211 mm for run 8, because the stray gates of the placement
lengthened many nets.

6 Run 13, clock tree and global route
=====================================

Run 13 takes run 12's placement (commit 8f779f7) through the tree and into
routing, with the trunk rule changed to double spacing at the default width
(commit c1922e8). The kit allows only rectangles on M2 to M7, and a wire of
double width that ends on a via of the default enclosure is not one, so the
width was dropped on that reading; the markers of run 10 were not located
one by one.

The tree stage ended at -91.0 ps of setup and +4.6 ps of hold, with 5,771
hold buffers and a mean insertion of 513.6 ps (slow). Global route had no
overflow, but before repair it read -285.7 ps of setup and -831.6 ps of hold.
The router's own line for the worst hold path::

    13   91.7   24.0   35.0  479.3 ^ clkbuf_2_0_0_u_line_queue.g_entry[5].entry_clk_split166/Y
              2351.7  782.0 1261.2 ^ u_line_queue.g_entry[5].line[24]_reg/CLK

The leaf buffer stood at x = 128.5 um and its 13 registers at x = 36 to 48 um,
y = 86 to 177 um: the gate copy over line-queue entry 5 drove 64 registers
spread across 90 um. The global router keeps only the clock nets above the
leaves on M5 to M7 and routes a leaf net like a signal, so this one took about
180 um of guides, 154 um of them on M2 to M4, where the tree stage had
estimated M5. Its 13 registers were the 26 worst hold endpoints, at up to
-831.6 ps, and 2.35 ns of clock slew.

The route stage was stopped in its hold repair. Commit 04975e0 splits a clock
gate's copies also while their registers span more than 40 um, so that each
copy's subtree has short leaves.

7 Run 14, clock tree to detailed route
======================================

Run 14 is run 13 with the gate copies split by extent (commit 04975e0). The
tree stage added 415 gate copies.

=============================  ==============  ==============
Figure                         Run 13          Run 14
=============================  ==============  ==============
Tree stage, setup              -91.0 ps        -69.3 ps
Tree stage, hold               +4.6 ps         +5.0 ps
Hold buffers at the tree       5,771           4,876
Trunk nets (double spacing)    543             865
Global route, setup            -285.7 ps       -188.3 ps
Global route, hold             -831.6 ps       -35.9 ps
Global route wire              1,111 mm        1,095 mm
After repair on global route   (stopped)       -58.4 / +3.6 ps
=============================  ==============  ==============

Arrivals after the tree of run 14 (``build/talus/reports/7_cts_clock.txt``):

===================  ==============  ==============
Sinks                Slow            Fast
===================  ==============  ==============
Mean insertion       465.3 ps        297.4 ps
All registers        -71.7 / +70.6   -38.1 / +50.4
Port registers       -14.4 / +14.0   -10.1 / +42.5
SRAM clock pins      -47.1 / +61.9   -17.6 / +79.1
===================  ==============  ==============

The port registers are within 30 ps of the mean at the slow corner and not at
the fast one (+42.5 ps). Before repair the worst setup path at global route
ran from ``u_fetch.f2_enable_reg`` to ``u_line_pair.lp_data[696]_reg`` through
two gates with slews of 197 and 395 ps, and the worst hold endpoints were data
inputs of the bank 2 data macros (-35.9 ps). Repair on global-route
parasitics (109 slew repairs, 719 resized cells, 52 setup and 495 hold
buffers) left -58.4 ps of setup, at ``u_regs_core.error_count[1]_reg``, and
+3.6 ps of hold.

Detailed route ran 2 h 15 min at 8 threads (peak 35.5 GB) and ended with 4
markers, on 950 mm of wire and 766,152 vias. The trunk rule at the default
width left no rectangles-only marker in any pass.

=========================  ============  ============
Marker                     Run 10        Run 14
=========================  ============  ============
After pass 1               48,806        24,979
After pass 2               15,298        3,245
After pass 3               (stopped)     1,941
After pass 4                             73
At the end                               4
Rect Only, after pass 2    10,445        0
Time of pass 1             30 min        27 min
=========================  ============  ============

The four markers left are M4 spacing between a net from a tag macro and the
top edge of the way-0 data macro below it, one in each column, from
``build/talus/reports/8_route_drc.rpt``::

    violation type: Metal Spacing
        srcs: inst:u_data_col0.g_way\[0\].u_data.u_macro net:u_tag_bank0.entry\[21\]
        bbox = (35.3860, 294.7200) - (35.4100, 294.7680) on Layer M4

They stand at the same place in all four columns, at y = 294.72 um, which
points at the spacing between the tag macros' pins and the data macros' top
edge in the floorplan; that reading has not been checked against the macro
LEF. They are open.

8 Run 14, ECO, final views and the full sign-off runs
=====================================================

Extracted after detailed routing (``build/talus/reports/9_eco_summary.txt``),
run 14 read -29.1 ps of setup (TNS -344.9 ps, slow) and -7.2 ps of hold (TNS
-41.2 ps, fast). A first ECO stage resized 51 cells and added 50 hold
buffers, which left 419 nets to route again; the incremental global route and
the detailed route after it reported 1,208,046 markers at 30% of the first
pass and were stopped. The ECO stage was rewritten to swap cells of failing
setup paths to the SLVT flavour of the same outline and pins, which changes no
wire (commit c3d18ae): 111 swaps in one round gave +3.9 ps of setup, TNS 0.
Hold stays at -7.2 ps, because a hold buffer needs new wires.

The final stage adds fill, writes the database, DEF, netlist and GDS, and
extracts once more: +3.9 ps setup and -7.2 ps hold, 4 router markers.

Four full ``signoff run`` passes were made on this layout. Only the last is
the record; the first three are kept here for what they showed.

- Run A (04:38, ``-j 8``), stopped while ``drc`` and ``faults`` ran. Its
  ``routing`` check found no patched wire (``note: no wire has a patch:
  extract_parasitics drops them``): the ECO stage had written its database
  after extraction. That gave 27,402 M2 minimum-area and 6,508 corner-spacing
  markers, and ``lvs`` found 14 M2 shapes of the database missing from the
  GDS, all inside scan flops. Commit 826bc03 writes the swaps into a fresh
  copy of the routed database; after it ``lvs`` passes.
- Run B, stopped: the project's own checks ran beside it and the ``rtl``
  check's Yosys processes were killed for memory (exit -9).
- Run C (``-j 8``, alone), stopped: ``rtl`` was killed for memory again
  beside the sign-off's own parallel checks, and a trial shift SDC (bound on
  rst_n to the registers only) failed ``sdc`` and ``constrained``; that SDC
  was withdrawn (commit bf35d06).
- Run D (05:41, ``-j 6``, alone) is the record below.

Run D took 40 minutes and ended, in the command's own words::

    SIGNOFF FAIL talus (not signed off): 25 passed; failed: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff/pending was empty when it started. Its checks, as printed:

::

    N/A    rebuilt      no [[rebuilt]] view is listed
    PASS   lock         2 of 2 items passed, 0 s
    N/A    frozen       the configuration freezes nothing
    N/A    antenna      the kit has no antenna rules
    PASS   size         2 of 2 items passed, 35 s
    PASS   placement    4 of 4 items passed, 50 s
    PASS   structure    7 of 7 items passed, 50 s
    PASS   design       14 of 14 items passed, 77 s
    PASS   grid         7 of 7 items passed, 100 s
    PASS   crossings    8 of 8 items passed, 135 s
    PASS   lvs          7 of 7 items passed, 257 s
    PASS   parasitics   3 of 3 items passed, 479 s
    FAIL   electrical   7 of 13 items passed, 480 s
    FAIL   slack        37 of 42 items passed, 483 s
    PASS   corners      11 of 11 items passed, 494 s
    PASS   equiv        6 of 6 items passed, 595 s
    PASS   coverage     3 of 3 items passed, 623 s
    PASS   macros       11 of 11 items passed, 827 s
    PASS   power        4 of 4 items passed, 844 s
    PASS   constrained  19 of 19 items passed, 1126 s
    PASS   clocks       16 of 16 items passed, 1126 s
    PASS   exceptions   3 of 3 items passed, 1126 s
    PASS   sdc          23 of 23 items passed, 1127 s
    PASS   ir           2 of 2 items passed, 1238 s
    PASS   bench        16 of 16 items passed, 1317 s
    PASS   rtl          6 of 6 items passed, 1383 s
    PASS   gatesim      24 of 24 items passed, 1803 s
    FAIL   routing      5 of 6 items passed, 1952 s
    PASS   mutants      2 of 2 items passed, 2219 s
    PASS   drc          3 of 3 items passed, 2369 s
    N/A    levels       no macro is a hardened block with a gds and no netlist
    PASS   goals        2 of 2 items passed, 0 s
    N/A    faults       no [[fault]] is listed for this run
    N/A    record       20 figures were written to runs/signoff.csv, not compared

The failing items, each now a row of signoff/pending:

- ``electrical``: slew over 0.32 ns on 459 (SS), 451 (TT) and 492 (FF) pins
  in both modes, worst 3.26 to 3.40 ns, at the SE pins of the clock-gate
  copies. The stitch stage builds the scan-enable tree with the case analysis
  on scan_en lifted; the tree stage then adds 415 gate copies to that tree,
  and its repair runs with scan_en held at 0, which hides the net.
- ``slack``: hold at FF in both modes, -7.2 ps, 12 endpoints, from
  ``u_miss.refill_hold`` to the write data of the column 0 way 0 data macro.
  The ECO stage adds no hold buffer.
- ``slack``: output setup in shift mode, -3.70 ns (SS), from rst_n through
  the reset bypass to refill_ready, miss_valid and bundle_valid. One core
  period from rst_n (the locked bound on any delay) less the shift mode's
  4 ns output budget leaves no time, whatever the layout; the outputs would
  need their reset term from a register.
- ``routing``: the four M4 spacing markers at the tag-to-data macro edge that
  the router left.

The sign-off's ``clocks`` check passes, while the project's
``scripts/check_clocks.tcl`` measures the clk port registers at 32.8 ps
(slow) and 43.7 ps (fast) from the mean, against the plan's 30 ps; that miss
is listed under ``check_clocks``. ``drc`` and ``lvs`` pass (the kit has no LVS
deck: the command traced metal and vias to the cells' pins). The figures of
this run are in runs/signoff.csv, written by ``--record``.

Run D judged the layout built by the flow scripts of commit 826bc03, with
the constraints of commit bf35d06, which equal 826bc03's. Commit f88dfda took
the shift-mode SDC out of the stage stamps, since no stage reads it; the
stamps of run 14's stages were renewed to the new input lists without
rerunning the stages.

With the rows in place, ``signoff run --only slack,electrical`` (its own
``--out``) reads ``OPEN`` for both checks, each failing item marked open. The
``routing`` row has not been run against the list.
