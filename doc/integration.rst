=============================
Talus-IC integration notes
=============================

1 Design
========

Talus-IC is the instruction cache and slot expander of one DSP core, hardened
as the flat block ``talus`` in ASAP7. The camera SoC carries two cores, so the
DSP tile places two instances of the same block, one beside each core. Both
instances use the same views and the same revision. The ports and registers are
specified in the Talus-IC interface specification, and the floorplan, clocking
and budgets in the Talus-IC architecture plan.

The block is delivered in two revisions. Rev A has the miss and refill pins on
the north edge. Rev B moves them to the east edge and tightens the bundle-out
and redirect budgets, and changes nothing else that the tile can see. Rev A
tapes out with today's pins, and rev B is delivered for the top floorplan's
rev B.

2 Deliverables
==============

Each revision is delivered as the set of views given in the following table.
All are built by ``make`` from the repository, and rev B is built by the ECO
script on rev A's routed database.

================  ==============================================================
View              Content
================  ==============================================================
GDS               layout of the block, M1 to M7 and the block's own vias
LEF               abstract with the outline, pins and obstructions up to M7
Liberty           timing model of the block at the signed-off corners
Netlist           gate-level Verilog of the routed block
SPEF              parasitics extracted from the routed block
SDC               constraints of the ``func`` and ``shift`` modes with the
                  revision's port budgets
Pin order         pin order files of the revision, kept in ``flow/pins``
================  ==============================================================

The block is delivered together with its sign-off result at the limits of its
own revision. A revision that has not reached SIGNOFF PASS is delivered from
its best routed database, and the release says which checks are open. The
rev A views in the repository (``views/reva``) are those of run 27, built
from the present RTL. The rev B views (``views/revb``) were built from the
RTL before the miss control replayed stale lookups (interface specification,
section 6.3), and rev B has not been laid out on the present RTL.

3 Clocks
========

The tile provides ``clk`` at 850 MHz and ``hclk`` at 400 MHz, asynchronous to
each other. Both are balanced inside the block. Section 9.5 gives the insertion
of ``clk`` at the block's registers in each corner, and the tile balances its
own registers at the block's ports against it. The port budgets count from the
mean clock arrival at the block's registers. In scan shift both clocks run at
10 ns.

4 Resets
========

4.1 Core reset
--------------

``rst_n`` can be asserted at any time, asynchronously. The block releases it
through its own two-stage synchronizer and leaves reset at the second ``clk``
edge after ``rst_n`` rises, or one edge later when ``rst_n`` rises within the
sampling window of the first edge. A redirect sampled at the fourth ``clk``
edge after ``rst_n`` rises or later is always taken, and an earlier one may be
taken or ignored. The core must therefore issue its boot redirect no earlier
than the fourth ``clk`` edge after ``rst_n`` rises. After every core reset the block walks its tags for 64 cycles before
the first lookup, so the first bundle comes after that walk and a miss.

A core reset must reset both L2 channels at both ends. The tile resets L2's
end of the miss and refill channels whenever ``rst_n`` is asserted, so that
L2 drops a request in progress and any refill beats it still owes for it. A
beat that L2 sends after the reset for a request made before it would be taken
as part of the next fill, and every later fill would be shifted by one beat.

4.2 Fabric reset
----------------

``hresetn`` must be asserted and released synchronously to ``hclk``, as the
AHB rule requires. It is timed as an input with the AHB-Lite budget of 1.1 ns.
The slave takes an address phase at the first ``hclk`` edge at which
``hresetn`` is high. A fabric reset alone clears CTRL, so the core continues
with the cache disabled until software sets the enable again.

5 Port timing
=============

The budgets that the tile must meet at the block's ports are given in the
following table. Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R``
and every output to carry 5 fF.

===========================  ================  ================  ===========
Interface                    Rev A             Rev B             Edge
===========================  ================  ================  ===========
Bundle out, both directions  470 ps            590 ps            west
Redirect, input              530 ps            640 ps            west
Miss request and refill      590 ps            590 ps            north (A),
                                                                 east (B)
AHB-Lite and ``hresetn``     1.1 ns            1.1 ns            south
``rst_n``                    asynchronous      asynchronous      south
Scan, in shift               4 ns of 10 ns     4 ns of 10 ns     south
===========================  ================  ================  ===========

No output of the block depends combinationally on an input, so the tile can
close each interface on its own side.

6 Power
=======

The block uses M1 to M7. M8 and M9 belong to the top's grid, and the block has
no wire on them. The block's supply pins are its M7 straps, 0.544 um wide with
a VDD and VSS pair every 10.8 um across the whole width.

The block's static IR drop is limited to 3% per rail, measured from the points
where the top's M8 straps cross the block's M7 pins. The sign-off analysis
assumes a horizontal M8 VDD and VSS strap pair every 40 um over the whole
height of the block, and places an ideal voltage source at every crossing of
those straps with the M7 supply pins of the same net. With M7 pins every
10.8 um, each M8 strap feeds the block at about 19 points. The top must
provide M8 straps at 40 um or closer, crossing every M7 pin, and the pitch is
confirmed against the top grid before rev A tapes out. The top's own drop to
those crossings adds to the block's 3%, and the top budgets it. The block is designed for 2% so that the
frozen rev B grid keeps margin. The power used for the analysis is 3.0 mW for
each of the 16 data macros, 0.3 mW for each of the 8 tag macros, and the
cells' power on the workload.

7 Floorplan and pins
====================

The block is a rectangle of 210.816 um by 334.800 um around a core of 206.496
um by 330.480 um, taller than wide. The outline was frozen at RTL freeze and is
kept by rev B. The pins are placed as given in the following table. The east
edge carries no pin in rev A.

=========================================  ==================  ==================
Pins                                       Rev A               Rev B
=========================================  ==================  ==================
Bundle out and redirect (596)              west, south half    unchanged
Miss request and refill (286)              north, east half    east, north third
AHB-Lite, clocks, resets and scan (120)    south               unchanged
=========================================  ==================  ==================

The west pins are ordered by slot from south to north, with the redirect pins
at the south end, so decode can be placed against the west edge. The pin order
files give the exact order of each revision.

8 Scan
======

The block has 16 scan chains. Chains 0 to 14 are shifted on ``clk`` and chain
15 on ``hclk``. The tile holds ``scan_en`` and ``scan_mode`` at 0 in functional
mode and at 1 in shift. With ``scan_mode`` high, ``rst_n`` resets the core
without passing through the block's synchronizer.

The tester's levels during scan shift are given in the table below. The
shift-mode constraints hold ``rst_n`` at 1 as a constant of the mode, so a
tester that pulses it during shift runs outside the timed conditions. A
capture or reset pattern drives ``rst_n`` with ``scan_en`` low.

=============  ============  =========================================
Input          Shift level   Note
=============  ============  =========================================
``scan_mode``  1             held for the whole test
``scan_en``    1             low only for capture
``rst_n``      1             deasserted for the whole shift
``hresetn``    1             deasserted for the whole shift
=============  ============  =========================================

9 Hand-off
==========

9.1 Views
---------

Each revision is handed off as the views of section 2, which ``make`` writes
into the revision's build folder. Rev A's views come from the routed database
of the flow (``make views``), and rev B's from the database of the ECO
(``make revb``, then ``make views-revb``). The files are given in the
following table.

===========================  ==========================================  ==========================================
View                         Rev A, in ``build/talus/views``             Rev B, in ``build/talus_revb/views``
===========================  ==========================================  ==========================================
LEF abstract                 ``talus.lef``                               ``talus.lef``
Liberty, SS, TT and FF       ``talus_ss.lib``, ``talus_tt.lib``,         ``talus_ss.lib``, ``talus_tt.lib``,
                             ``talus_ff.lib``                            ``talus_ff.lib``
GDS                          ``talus.gds``                               ``talus.gds``
Netlist                      ``talus.v``                                 ``talus.v``
SPEF                         ``talus.spef``                              ``talus.spef``
SDC, ``func`` and ``shift``  ``talus_func.sdc``, ``talus_shift.sdc``     ``talus_func.sdc``, ``talus_shift.sdc``
Pin order                    ``west.pins``, ``north.pins``,              ``west.pins``, ``south.pins``,
                             ``south.pins``                              ``east_rev_b.pins``
===========================  ==========================================  ==========================================

The abstract closes M1 to M7 over the whole block, so the top routes across
it on M8 and M9 only. Each Liberty model is written in a session that loads
only its own corner, from the functional constraints without their driving
cells, so the clock port's arcs hold no driver delay. The kit has one set of
extraction rules, so one SPEF serves all three corners. The SDC files are
those of the flow, and the functional one already holds the rev B budgets of
the west pins, which also meet rev A's. The LEF abstracts and the Liberty
models are kept in ``views/reva`` and ``views/revb`` of the repository, and
the sign-off holds them equal to the rebuilt ones.

9.2 Pin order
-------------

The pins of each edge are spread at a pitch of 0.336 um, in the order of the
revision's pin files. The following table gives the first and last pin of
each edge, with the centre of the pin along the edge.

=====  =========  =====  ============================================  ============================================
Edge   Revision   Layer  First pin                                     Last pin
=====  =========  =====  ============================================  ============================================
West   A and B    M4     ``redirect_valid``, y = 7.020 um              ``bundle_op[511]``, y = 148.188 um
South  A and B    M5     ``scan_en``, x = 43.020 um                    ``ahb_hrdata[31]``, x = 200.028 um
North  A          M5     ``miss_valid``, x = 109.836 um                ``refill_data[255]``, x = 205.596 um
East   B          M4     ``miss_addr[6]``, y = 223.500 um              ``refill_ready``, y = 319.260 um
=====  =========  =====  ============================================  ============================================

In rev B the east edge carries, from south to north, ``miss_addr[6]`` to
``miss_addr[31]``, ``refill_data[0]`` to ``refill_data[255]``, and then
``miss_valid``, ``miss_ready``, ``refill_valid`` and ``refill_ready``. The
north edge has no pin in rev B, and the east edge none in rev A.

9.3 Supply straps and feed points
---------------------------------

The supply pins of both revisions are the same M7 straps, 0.544 um wide, from
y = 2.151 um to 332.649 um. Their centres are given in the following table,
for k from 0 to 18.

=====  ======================
Net    Centre of M7 pin
=====  ======================
VDD    x = 5.500 + 10.8 k um
VSS    x = 4.860 + 10.8 k um
=====  ======================

The top must provide a horizontal M8 strap of each net at y = 22.16 + 40 k um
in block coordinates, for k from 0 to 7, each crossing all 19 M7 pins of its
net with a via stack at every crossing. These 152 crossings of each net are
the feed points at which the sign-off places its ideal sources. The top's M9
straps carry the supply from its bumps to those M8 straps. The block has no
shape on M8 or M9, so the top is free to route both layers over it.

9.4 Static IR drop
------------------

The block takes 3% of the supply per rail, its own share, from the M8 feed
points to the cells. The top's drop from its bumps to the feed points comes
on top of the block's and is the top's to budget. Rev A measured 1.54% on
VDD and 1.52% on VSS (10.8 and 10.6 mV, worst at the way 0 tag macro of
bank 0) in the sign-off of run 27, at 145.5 mW on the workload. Rev B, which
keeps the grid, read a worst drop of 1.54% (10.8 mV) at 145.6 mW in its
sign-off on run 17.

9.5 Clock latency of the timing models
--------------------------------------

The Liberty models carry the clock tree of the block in the arcs from
``clk`` and ``hclk``. The rev B ECO keeps the tree's cells and routes its
wires again, so a rev B model differs from the rev A model that it was built
on by a few tenths of a picosecond. The following table gives the insertion
of ``clk`` as the mean arrival at the registers that the views stage reports
in each corner's session: rev A from run 27 (after ECO round 3, present
RTL), rev B from the rev B ECO of run 17, which is built on the RTL before
the miss control replayed stale lookups and on run 17's rev A, whose
figures were 392.9, 306.1 and 256.9 ps.

======  ======================  ======================
Corner  Rev A mean arrival      Rev B mean arrival
======  ======================  ======================
SS      378.5 ps                393.1 ps
TT      297.4 ps                306.3 ps
FF      252.3 ps                257.1 ps
======  ======================  ======================

The mean arrival of ``hclk`` is 47.3 ps (SS), 37.0 ps (TT) and 31.4 ps (FF)
in rev A, and 47.9, 37.7 and 32.2 ps in rev B.
The figures leave out the driver of the clock port, which the tile's own
tree supplies.

9.6 Two instances
-----------------

The SoC holds two instances of the block, one in each DSP tile. Both use the
views of one revision, and each draws its own power and takes its own 3% of
the drop. Each instance must be placed so that the top's M8 straps fall on
the feed rows of section 9.3 in its own coordinates. A copy mirrored about
the vertical axis keeps those rows, while a copy mirrored about the
horizontal axis moves them and must be checked against the top's straps.
Either copy must be placed with its pins on the top's routing tracks.

10 Errata
=========

The known faults of the RTL that the tile's software must work around
are listed in the following table. Both revisions carry the same logic, so
every erratum applies to rev A and rev B.

========================  ================================================  =========
Erratum                   Effect                                            Revisions
========================  ================================================  =========
``slow_core_invalidate``  After a fabric reset, INVALIDATE can read 0       A and B
                          before the requested walk has run (``clk``
                          below about 267 MHz), and a start written
                          just after a read of 0 can be ignored (seen
                          from about 385 MHz down). The wait of section
                          10.1 applies after every fabric reset at every
                          clock ratio.
========================  ================================================  =========

10.1 slow_core_invalidate
-------------------------

The fault needs all of the following conditions:

* The ``clk`` period is longer than 1.5 ``hclk`` periods, which is below
  about 267 MHz with ``hclk`` at 400 MHz.
* ``hresetn`` is asserted alone while a walk that software started through
  INVALIDATE is in progress. The walk ends within three ``clk`` cycles after
  the first ``hclk`` edge at which ``hresetn`` is low, or ended just before
  it while its acknowledge is still raised.
* Software writes a start to INVALIDATE in the first few ``hclk`` cycles
  after ``hresetn`` is released.

The fabric side of the invalidate handshake returns to idle at the reset. The
core side sees the withdrawn request only through its two-stage synchronizer,
and a walk that ends before then raises the acknowledge of the old request.
The fabric side holds a new start for three ``hclk`` cycles so that such an
acknowledge is seen first. This covers it only while two ``clk`` periods are
shorter than three ``hclk`` periods. With a slower ``clk`` the old
acknowledge arrives after the new request has been raised, and ends it.

Software sees the start taken and INVALIDATE reading 1, but the register
reads 0 again within about ten ``hclk`` cycles, before the walk that the
start requested has run. That walk then runs later, while the register
already reads 0, or does not run at all, so software cannot tell when the
tags have been cleared. In the second case the lines allocated after the old
walk stay valid, and the procedure of section 7.4 of the Talus-IC interface
specification no longer ensures that only new code is delivered after the
redirect.

In the same window, a start written just after INVALIDATE has read 0 can meet
the old acknowledge and be ignored, as a start is ignored while the register
reads 1. The acknowledge shows for about one ``hclk`` cycle, so a read can
miss it. The testbench sees this at ``clk`` periods from 2.6 ns (about
385 MHz) upward and not at 2.0 ns or below, so this part of the erratum is
not confined to the clocks named above.

After every fabric reset, software must wait at least N ``hclk`` cycles,
counted from the first ``hclk`` edge at which ``hresetn`` is high, before it
reads INVALIDATE ahead of a new start. It then follows section 7.4 of the
interface specification. It waits for bit 0 to read 0, writes the start, and
waits for bit 0 to read 0 again. N follows from the periods of the two
clocks::

    N = ceil(4 x Tclk / Thclk) + 3

The old acknowledge is withdrawn, and seen as withdrawn by the fabric side, no
later than 4 ``clk`` cycles and 3 ``hclk`` cycles after the first ``hclk``
edge at which ``hresetn`` is low. These are the two synchronizer stages in
each direction, one more cycle in each for a first stage that resolves late,
and one ``clk`` cycle for the core to drop the acknowledge. After that no
acknowledge of the old request can arrive, so a read of 0 is final and the
start is taken. Counting from the release of ``hresetn`` adds at least one
``hclk`` cycle of margin. The wait costs little at any clock, so software can
apply it at every clock ratio. The values of N with ``hclk`` at 400 MHz are
given in the following table.

=========  ===========  ===========
``clk``    Period       N (cycles)
=========  ===========  ===========
850 MHz    1.176 ns     5
267 MHz    3.75 ns      9
200 MHz    5 ns         11
125 MHz    8 ns         16
100 MHz    10 ns        19
83 MHz     12 ns        23
=========  ===========  ===========

The testbench run ``invalidate_workaround`` applies the workaround at a
``clk`` period of 10 ns, with fabric resets at 28 positions across the end
of a walk. It checks that INVALIDATE reads 1 in the reads that follow every
start, and that a line held in L2 during the walk misses afterwards if, and
only if, INVALIDATE read 1 while it was held. The run passes, and it fails
when the wait is left out. The run ``fabric_reset`` at the same clock, which
writes the start in the first cycle after the reset, still fails and stays
open in the sign-off. Both runs are made by ``make sim-errata``. The
sign-off's bench already holds its limit of twelve runs, so it does not run
them.
