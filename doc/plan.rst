============================
Talus-IC architecture plan
============================

1 Design
========

Talus-IC is the instruction cache and slot expander of one core of a 16-slot
VLIW DSP. It holds compressed bundles in a 32 KB, 4-way set-associative cache
and delivers one expanded bundle of 16 slots per core cycle on hits, which is
13.6 Gops/s at 850 MHz. A miss fetches one 64-byte line from L2 in two 256-bit
beats. A small AHB-Lite register file on the fabric clock enables the cache,
invalidates it and reports tag parity errors. What is seen at the ports and
registers is specified in the Talus-IC interface specification, and this plan
does not repeat it.

The block is hardened once in ASAP7 as one flat level named ``talus``, and the
camera SoC places two copies, one for each core. No sub-partition is hardened.
The two critical loops (way select and the bundle boundary) and the wire-bound
realigner all sit in one clock domain, and about 49,000 cells are within reach
of a flat run.

The targets are those of the Talus-IC partition hand-off sheet. They are held
in the block's locked limits, which this plan does not restate except where a
derivation needs them.

2 Fixed names
=============

The names in the following table are used by the locked limits and the
testbench, so they do not change.

======================================  =====================================================
Item                                    Name
======================================  =====================================================
Level, top module, limits file          ``talus``, ``talus``, ``signoff/talus.limits.toml``
Core clock and reset                    ``clk`` (1.176 ns), ``rst_n`` (active low)
Fabric clock and reset                  ``hclk`` (2.5 ns), ``hresetn`` (active low)
Modes                                   ``func``, ``shift`` (both clocks at 10 ns)
Port prefixes                           ``redirect_``, ``bundle_``, ``miss_``, ``refill_``,
                                        ``ahb_``, ``scan_``
Sizing parameter                        ``FQ_DEPTH``, 3 (2 is also legal)
Bench figures                           ``hit_bundles_per_cycle``,
                                        ``padding_stream_bundles_per_cycle``,
                                        ``two_line_bundles_per_cycle``, ``redirect_latency_cycles``
======================================  =====================================================

3 Size
======

The first synthesis of the whole RTL at the slow corner (Run record: first
full synthesis) replaced the first estimate. Its figures are given in the
following table for both legal fetch queue depths.

==============================  ===========  ============  ============
Figure                          Estimate     FQ_DEPTH 3    FQ_DEPTH 2
==============================  ===========  ============  ============
Cells                           49,000       49,729        47,918
Flip-flops                      9,300        9,385         8,826
Cell area, macros excluded      6,200 um2    6,568 um2     6,324 um2
Macro area (abstract outline)   25,391 um2   25,391 um2    25,391 um2
SLVT share of cells                          13.6%         14.6%
==============================  ===========  ============  ============

``FQ_DEPTH`` is set to 3, the RTL default, because 49,729 cells lie nearer the
hand-off sheet's 49,000 than 47,918 do. One fetch queue entry costs about
1,800 cells and 560 flops. The testbench keeps one bundle per cycle at either
depth. The flops are chiefly the line queue (8 lines of 512 bits with their
word ends, padding starts and line addresses), the line pair register
(1,024), the fill buffer and the fetch queue (559 per entry).

4 Pipeline
==========

4.1 Stages
----------

The core pipeline has seven register stages, given in the following table. A
redirect is sampled at the input, so that the rev B input budget is met
without logic before the first flop.

=====  ======================================================================  =====================================
Stage  Work done in the cycle                                                  Register written
=====  ======================================================================  =====================================
R      sample ``redirect_valid`` and ``redirect_pc``                           redirect register
F1     choose line L from redirect, sequence or replay, and by credit the      SRAM address and chip enable
       pair (L, L+1) or line L alone
F2     read 24 macros, compare tags and parity, way select down each column,   line pair register (2 x 512 bits)
       match the fill buffer, order the banks
W      write the lines read into free line queue entries, work out each        line queue entries with lengths
       word's length as if it were a header and each line's padding start
A      boundary loop on the position register, realign the header and 16 ops   position register, align register
X      expand by the masks into 16 slots with NOP fill                         fetch queue entry
Q      fetch queue of ``FQ_DEPTH`` entries, its head drives ``bundle_*``       output register
=====  ======================================================================  =====================================

Line L+1 always lies in the other bank. When L is set 127 of the 128-set view,
the set of L+1 wraps to 0 and its tag is the tag of L plus one. After a
redirect, fetch continues in line order. The next read starts at L+2 after a
pair read and at L+1 after a read of line L alone (section 4.4).

4.2 Redirect latency
--------------------

The redirect latency is counted from the edge that samples ``redirect_valid``
(E0) to the edge at which the first bundle transfers. The path through the
stages is given in the following table for a hit, an empty queue and
``bundle_ready`` high. The edge E0 also clears the fetch queue directly, so the
queue is always empty when the new stream arrives.

=======  =====================================================================
Edge     Register written
=======  =====================================================================
E0       redirect register, fetch queue cleared
E0+1     SRAM address of the pair (F1)
E0+2     line pair register (F2)
E0+3     line queue entries (W)
E0+4     position and align registers (A)
E0+5     fetch queue entry, passed to the head of the empty queue (X)
E0+6     first bundle transfers (Q)
=======  =====================================================================

This is 6 edges, which is the hand-off sheet's limit, so no stage can be added
on that path.

4.3 Line queue and boundary loop
--------------------------------

The line queue holds 8 lines in a circular buffer. The bundle window is the
three lines at its head, read in place, so the window never shifts and the
unconsumed tail of the head line is the carry-over. The position register
(3 bits of entry and 4 bits of word) is the only state of the boundary loop.
Each cycle the loop reads the stored length at the position, adds it, moves to
the next line start when the sum falls in that line's padding, and checks that
every line of the bundle is present. The loop therefore ends on a 7-bit
register and never on the window's clock gates. The realigner reads the two
lines at the position through its own copy of the position register, because
that select fans out to about 1,600 multiplexers.

The padding start of a line is one more than the index of its last word whose
bits [15:0] are not zero, or 0 when there is none. It is worked out in stage W
together with the word lengths.

4.4 Flow control and line queue depth
-------------------------------------

Flow control is by credit from registered state, counted in lines. F1 reads
the pair (L, L+1) when the line queue has room for two more lines, and line L
alone when it has room for one, and the next read then starts at L+1. The room
is the free count (``lq_free``) less the lines still in F2 and W. F2 holds two
lines after a pair read and one after a single read (``f2_valid`` and
``f2_single``), and W holds the lines present in the line pair register
(``lp_valid``). Every term is a register, so the credit test starts at flops
and never sees the loop. A single read still reads both banks and F2 drops
line L+1, so the choice between a pair and one line does not reach the macro
enables. Line L is read alone instead of waiting for room for two, because a
stream of two-line bundles that straddles the pair reads would otherwise be
one line short at every bundle.

An entry is released at the edge at which the position leaves it, and
``lq_free`` is updated at that edge. An entry released at edge n is counted
free at n, taken by F1 at n+1, read at n+2, written by W at n+3 and used by the
loop at n+4, so a line returns four cycles after its entry is released.

The depth follows from the fastest line consumption. A bundle lies within two
consecutive lines, and a bundle of 17 words from word 0 followed by padding
leaves both of its lines in one cycle, so the loop releases at most two lines
per cycle. Let I(c) be the number of lines issued by F1 up to edge c and R(c)
the number released by the loop up to edge c. On hits F1 issues up to two
lines per cycle within the credit, so I(c+1) = min(I(c)+2, R(c)+8). The lines
issued at edge c+1 are first used by the loop in the cycle after edge c+3, and
in that cycle the loop needs at most R(c+3)+2 lines. The credit term covers
this, because R(c+3) is at most R(c)+6. The term I(c)+2 covers it by
induction, because I(c) is at least R(c+2)+2 and R(c+3) at most R(c+2)+2. The
loop therefore never waits for a line on hits with
``bundle_ready`` high, on any stream, including two-line bundles that straddle
the pair reads and 16-op bundles at word 0 followed by 15 words of padding.
Three cycles of two lines and the two lines in use make 8 entries, the least
for this rate, and 8 are built.

The figures measured by ``test=workload`` on the RTL with 8 entries and
``FQ_DEPTH`` = 3 are given in the following table.

======================================  =======================================================  =======
Figure                                  Stream (all hits, ``bundle_ready`` high)                 Value
======================================  =======================================================  =======
``hit_bundles_per_cycle``               bundles of every size and start word, padding and        1.000
                                        two-line bundles included
``padding_stream_bundles_per_cycle``    two-line bundles straddling the pair reads               1.000
``two_line_bundles_per_cycle``          two-line bundles aligned to the pair reads               1.000
``redirect_latency_cycles``             uncontended redirects that hit                           6
======================================  =======================================================  =======

The stages A and X hold their contents when the fetch queue is full. The hold
is formed from ``bundle_ready`` and the registered queue occupancy, so that one
bundle per cycle is kept at either queue depth.

5 Arrays
========

Each tag entry is 21 bits, the 19-bit tag, a valid bit and an even parity bit
over both. The data of one line is split into a low half (words 0 to 7) and a
high half (words 8 to 15). The arrays are given in the following table.

=====  =====================  =====  ====================================
Array  Macro                  Count  Organisation
=====  =====================  =====  ====================================
Tag    ``fakeram7_64x21``     8      bank (2) x way (4)
Data   ``fakeram7_64x256``    16     bank (2) x way (4) x half (2)
=====  =====================  =====  ====================================

Every macro sits behind a wrapper (``talus_tag_sram``, ``talus_data_sram``)
with the project's own behavioural model, because the kit ships none for
``fakeram7_64x256`` and its model of ``fakeram7_64x21`` ORs writes. The macros
have only a typical timing view, so every figure that depends on them is an
estimate and is timed with a 10% derate. Each macro has one port, and a write
(a fill beat, a tag or the walk) takes it, so the read of that cycle waits.

6 Misses, fills and maintenance
===============================

One miss is outstanding at a time, and it is requested only for the oldest
line that the line queue still lacks. A pair whose line 0 hits and line 1
misses appends line 0 only, and a pair whose line 0 misses appends nothing.
A read of line L alone appends L or misses on L, and the lookup of L+1 in the
other bank is ignored, parity errors included. Reads issued after the missing
line are dropped. After the fill, fetch replays from the missing line, and the
replay hits the fill buffer, so the line queue always holds lines in order.

When the request is accepted, the victim's tag is written invalid and the
enable is sampled for the whole fill. The two beats are written to the victim
way as they arrive and are collected in a 512-bit fill buffer with its line
address. The new tag is written after the second beat, and only then can the
fill buffer match a lookup. With the cache disabled, lines are served from the
fill buffer and never allocated. The victim is the first way of the set that
is invalid with correct parity, then the first way with a parity error, else a
2-bit round-robin pointer of the bank, which advances when it chose a victim
that is allocated.

A redirect during a miss drops the old stream, while the outstanding fill
completes and is allocated. A miss of the new stream waits for it.

Invalidate-all walks the 64 sets of all eight tag macros in 64 cycles and
writes every entry to zero, which has even parity. It waits for an outstanding
fill, clears the fill buffer and stalls fetch while it runs. The same walk runs
after every core reset, because SRAM contents are unknown at power-up.

7 Clocks and resets
===================

``clk`` and ``hclk`` are asynchronous. All flops other than the two of the core
reset synchronizer reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset. Data registers that need no reset (line data, ops) have
none, and every control register is reset.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer (``talus_reset_sync``). Call e1 to e4 the first to fourth
``clk`` edges after ``rst_n`` rises. The core domain leaves reset at e2, or at
e3 when ``rst_n`` rises within the sampling window of e1 and the first stage
resolves low there. The redirect register has no reset, so the redirect that
it samples at the edge at which the core leaves reset is taken, while one
sampled earlier meets logic that is still in reset. A redirect is therefore
guaranteed only from e4 on, which leaves one edge of margin, and the tile
sends its first redirect no earlier. A redirect before e4 may be taken or
ignored. ``bundle_valid``, ``miss_valid`` and ``refill_ready``
are gated with the synchronizer output, so they fall as soon as ``rst_n`` falls.
In test mode ``scan_mode`` selects the raw ``rst_n`` in place of the
synchronized reset.

``hresetn`` follows the AHB rule. The fabric deasserts it synchronously to
``hclk``, so it is a timed input with the AHB-Lite budget, and the slave takes
an address phase at the first ``hclk`` edge at which it is high. No
synchronizer is placed on ``hresetn``, because it would hold the slave in reset
for the master's first transfer. A fabric reset alone clears CTRL, and the
core then runs with the cache disabled. The reset also leaves a clear of the
parity count pending, as a clearing write does, and PARITY_ERRORS reads 0
until an error counted after the reset arrives.

8 Crossings
===========

The crossings between the two domains are given in the following table. Every
path of a crossing is constrained with a maximum delay of one core period
(1.176 ns), so that data held for a handshake has settled before its request
is sampled.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Crossing
     - Direction
     - Scheme
   * - Enable
     - fabric to core
     - two-stage level synchronizer
   * - Invalidate request and busy
     - both
     - four-phase request and acknowledge, so that either reset returns both
       sides to idle
   * - Parity error count
     - core to fabric
     - held snapshot, copied by the core on a synchronized request and taken
       by the fabric after the acknowledge
   * - Count clear
     - fabric to core
     - carried by the snapshot handshake, and the register reads 0 from the
       clearing write or the fabric reset onward

A Gray-coded count is not used, because a clear, a step of two in one cycle
and a core reset all move several bits at once. The acknowledge synchronizers
in the fabric domain are not reset with the fabric, so that after a fabric
reset no new request is raised while the core still acknowledges an old one.

9 Ports and budgets
===================

The budgets of the hand-off sheet count from the mean clock arrival at the
registers, with 35 ps (core) and 75 ps (fabric) of setup uncertainty, 8 ps of
hold uncertainty and 5% OCV. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output carries 5 fF. The time left inside the block is given in the
following table for the tighter revision.

=========================  ============  ==========  =============================================
Path                       Budget (ps)   Left (ps)   Use of the time left
=========================  ============  ==========  =============================================
``redirect_*`` to flop     640 (rev B)   455         wire and buffer to the redirect register
``bundle_ready`` to gate   590 (rev B)   505         AND with the queue occupancy, clock gate enable
Flop to ``bundle_*``       590 (rev B)   551         clock to output (78) and wire to the pin
Flop to ``miss_*``         590           551         clock to output and wire across the north strip
Flop to ``refill_ready``   590           551         clock to output and wire across the north strip
``refill_*`` to flop       590           505         wire to the refill input register
``ahb_*``, ``hresetn``     1,100         1,279       address decode, fabric reset fan-out
=========================  ============  ==========  =============================================

The time left is the period less the budget, the uncertainty and, for inputs,
a 46 ps setup. OCV comes out of what is left. Every port is registered without
logic between the pin and the flop, except ``bundle_ready`` (the hold of the
stages behind the fetch queue) and ``redirect_valid`` (the clear of the fetch
queue). Rev A is placed and optimized against the rev B budgets of the west
pins, so that the ECO only has to move the north pins. The registers on port
paths are clocked within 30 ps of the mean arrival.

10 Floorplan
============

10.1 Outline
------------

The outline is derived from a starting utilization of 48%, counted as the
standard cells of the synthesized netlist plus the 24 macros over the core
area. The flops are counted at the area of their scan twins, because scan
replacement comes after the floorplan. The frozen netlist gives 7,331.8 um2
of cells on that count and 25,391.3 um2 of macros, so the core area is
32,723.1 / 0.48 = 68,173 um2. At 1.6:1 and taller than wide, the width is
the square root of 68,173 / 1.6, which is 206.4 um. The width is snapped to
8 sites (0.432 um) and the height to 8 rows (2.16 um), so that rows, M2
patterns and the M4 and M5 pin tracks repeat on the core edges. The outline
that results is given in the following table.

==============================  ==================
Figure                          Value
==============================  ==================
Core                            206.496 x 330.480 um (3,824 sites by 1,224 rows)
Margin on each side             2.16 um (8 rows)
Die                             210.816 x 334.800 um
Starting utilization            48.0%
==============================  ==================

The outline is fixed in the floorplan script at RTL freeze (section 16) and no
longer follows the netlist.

10.2 Data flow and regions
--------------------------

Data flows from the north edge through the arrays to the south region and out
of the west edge. The 16 data macros stand in four columns of four, upright,
in the north part of the core. Each column holds the four ways of one bank
half. The two columns of a bank face each other across a 25 um channel (the
west column mirrored, so that both pin edges face the channel), and the two
banks stand back to back. The way select is an AND-OR chain down each column,
and the hits travel south beside it, so 256 wires per column run south instead
of 1,024 and the late hit never has to travel north.

The four tag macros of a bank stand above its two data columns, in two stacks
of two, each against the channel-facing edge of its column so that the tag
pins line up with the data pins below. The tags therefore sit in a band of
their own between the array and the north strip, not beside the top row of
data macros. The data columns, with a 1.5 um pin halo, are closed to cells.
The channels stay open for the hit logic and the chains. Cells are placed by
the timing-driven placer without fences, so the regions below the array
follow from the pins and the macros.

The regions as built are given in the following table (heights in the die
frame).

================  ===============================================  ================================================
Region            Position                                         Contents
================  ===============================================  ================================================
North strip       15 um below the north edge of the core           refill input register, miss request, fill
                                                                   control
Tag band          22.9 um below the north strip                    4 tag macros per bank in two stacks of two
Array             188.8 um, from 105.9 um to 294.7 um              16 data macros, two 25 um channels with the
                                                                   hit logic and chains
South region      103.7 um tall, below the array                   line pair register, fill buffer, line queue,
                                                                   boundary loop, realigner, expander, fetch
                                                                   queue, fetch control, AHB slave, crossings
East strip        23.1 um along the east edge                      no macro, routing to the rev B miss and
                                                                   refill pins
================  ===============================================  ================================================

10.3 Widths and heights
-----------------------

The channel width is set by the vertical wires at a cut across it. Two columns
send 2 x 256 chain wires south, and about 16 hit wires and 12 SRAM control
wires run beside them, about 540 in all. M5 (48 nm pitch) and M7 (64 nm pitch)
give 20.8 + 15.6 = 36.5 vertical tracks per um, and after the power straps
about 60% can be used for signals, which is 21.9 tracks per um. The channel
therefore needs 540 / 21.9 = 24.7 um, and 25 um is built. The east strip
carries the 286 rev B miss and refill wires north from the east pins to the
north strip. At 21.9 tracks per um it needs 13.1 um, and the floorplan stops
with an error below 15 um. The north strip is 15 um tall for the same wires
turning west on M4 and M6.

The width and the height add up as given in the following two tables.

==========================  ==========
West to east                Width (um)
==========================  ==========
Column 0 (mirrored)         33.25
Channel of bank 0           25.0
Column 1                    33.25
Column 2 (mirrored)         33.25
Channel of bank 1           25.0
Column 3                    33.25
East strip                  23.1
Total                       206.1
==========================  ==========

================================  ===========
South to north                    Height (um)
================================  ===========
South region                      103.7
Array (4 x 46.8 and 3 x 0.54)     188.8
Tag band (2 x 11.2 and 0.54)      22.9
North strip                       15.0
Total                             330.5
================================  ===========

The realigner and the expander are bound by wire, not by cells, and the south
region is where the area of the 48% start goes.

10.4 Pins
---------

The block has 1,002 signal pins, placed as given in the following table. Pins
on the west and east edges are on M4 and pins on the north and south edges are
on M5. Each group is spread evenly over its part of the edge, given as a
fraction of the die edge from its south or west end, at a whole number of
48 nm tracks.

==================================  =====  ======================  ==========  =========
Pins                                Count  Edge (part)             Pitch (um)  Span (um)
==================================  =====  ======================  ==========  =========
Redirect                            33     west (0.02 to 0.08)     0.576       19.0
Bundle control and PC               35     west (0.08 to 0.14)     0.528       18.5
Bundle ops and slot valids          528    west (0.14 to 0.50)     0.192       101.4
Miss and refill, rev A              286    north (0.52 to 0.98)    0.336       96.1
Miss and refill, rev B              286    east (0.667 to 0.98)    0.336       96.1
Core scan                           32     south (0.20 to 0.46)    1.680       53.8
``clk``, ``rst_n``                  2      south (0.49 to 0.51)    2.064       4.1
Fabric clock, reset, AHB, scan      86     south (0.54 to 0.96)    1.008       86.7
==================================  =====  ======================  ==========  =========

The west pins are ordered by slot from south to north, with the redirect pins
at the south end, and end near mid-height, beside the south region. The
rev A miss and refill pins lie over the east half of the north edge and the
rev B pins over the north third of the east edge, so the north strip reaches
both. The pin order files of both revisions are kept with the flow.

11 Clocking
===========

The core clock enters at the south centre. The targets are 30 ps of skew
among the port registers and an insertion of about 440 ps at the slow corner
(about 285 ps fast). The first estimate of 300 ps counted a buffer tree
alone. The built tree (run 15, tree stage) spends about 80 ps between the
``clk`` pin and the root, and reaches sinks up to 300 um north of the pin.
The tree builder then delays the near branches to match with up to five
``BUFx16f`` delay buffers (about 145 ps), and every gated register has a
clock gate and two buffer levels below it (about 70 ps). The tree is built
in five steps.

1. The clock pins of the 24 macros are taken off ``clk``, so that the tree
   builder does not give them a tree of their own balanced apart from the
   registers.
2. Every clock gate is copied once for each group of about 64 registers that
   it drives, split by location, and each copy is placed at the centre of its
   group. A single gate for a whole bank would sit some four levels above its
   registers and lose about 200 ps of its enable.
3. The free-running registers are grouped by region of the core (two columns
   by three rows), each group behind a buffer at its centre, so that their
   subtrees are balanced like the gated ones.
4. The tree is built from a ``BUFx16f`` root with ``BUFx12f`` buffers on M5
   to M7.
5. After the tree, each macro's clock pin gets its own ``BUFx12f`` beside it,
   fed from the net that feeds the nearest register leaf buffer, so that the
   macro is clocked at the depth of the registers around it.

Nets of the tree that feed only clock buffers form the trunk and get double
spacing at the default width. The fabric clock gets its own tree in the same run.

Clock gates sit behind ``talus_clock_gate`` (an ICG with ``scan_en`` on its
test enable). The RTL has 15, one for each register bank with one enable:
each line queue entry (8), the line pair register, the align register, each
fetch queue entry (3) and each half of the fill buffer (2).

12 Power grid and IR drop
=========================

Signals use M1 to M7, and M8 and M9 are left to the top. The grid is given in
the following table. The M7 straps are the block's supply pins, and the M5
straps cross the macros to reach their M4 supply bars.

=====  ===========  ==================  ==========================
Layer  Width (um)   Pair pitch (um)     Use
=====  ===========  ==================  ==========================
M1     0.018        0.54                cell rails
M2     0.018        0.54                cell rails
M5     0.120        2.16                straps, macro M4 bars
M6     0.288        4.32                straps
M7     0.544        10.80               straps, block supply pins
=====  ===========  ==================  ==========================

Static IR drop is limited to 3% per rail. This is the partition's own share
from the hand-off sheet, and the top's drop adds to it. The drop is measured
from the points where the top's M8 straps cross the M7 pins, a VDD and VSS pair
every 40 um as the Talus-IC integration notes state. At the 0.70 V of the
typical corner the limit is 21 mV, and the grid is designed for 2% (14 mV) so
that the frozen rev B grid keeps margin.

The estimate of the drop is given in the following table. It takes 3.0 mW for
each data macro and 0.3 mW for each tag macro (50.4 mW), about 30 mW of cells
until the power check replaces it, and the layer resistances of the kit. The
densest current is over the array, about 3.1 uA/um2. The estimate was worked
out for M5 and M6 pairs every 5.4 um. The built grid is denser on both
layers, so those two rows are upper bounds.

=========================================================  ===========
Segment                                                    Drop (mV)
=========================================================  ===========
M7 strap, midway between two feed points 40 um apart       5.0
M6 strap between two M7 straps                             0.3
M5 strap between two M6 straps                             0.2
Vias, macro M4 pins and cell rails                         0.6
Total, worst point                                         6.1
=========================================================  ===========

The estimate is 0.9% of the supply, so the grid stays within the 2% design
point even if the current at the worst point is twice the estimate. No IR
analysis of the built grid has been run yet.

13 Timing of the critical paths
===============================

The first budget at the slow corner for the 1,176 ps period is given in the
following table. It uses the kit's SS LVT Liberty (flop clock to output 78 ps,
setup 46 ps) and the macros' typical view with its 10% derate, so every figure
in it is an estimate. The last row of each path adds the setup, 35 ps of
uncertainty and 5% OCV.

=============  ============================================================  ============
Path           Segment                                                       Arrival (ps)
=============  ============================================================  ============
Way select     tag macro clock to output, 218 ps with 10% derate             240
               parity, compare and valid                                     495
               chain south over four macros (187 um) with the hits beside    740
               bank order, fill buffer multiplexer, wire to the mouth        850
               setup, uncertainty and OCV                                    980
Boundary loop  position register                                             78
               stored length at the position (128 to 1 of 5 bits)            280
               7-bit add, padding skip, presence check                       500
               setup, uncertainty and OCV                                    610
=============  ============================================================  ============

The worst way-select case is a hit in the top row of a column, because its
data passes all four stages of the chain. The way select leaves about 196 ps,
which is the block's tightest margin. SLVT on its cone and an earlier clock on
the tag macros are the planned levers, and both are measured at placement
before any other change. SLVT is limited to 35% of the cells. The boundary loop
leaves about 566 ps, because the window is read in place and the loop ends on
the 7-bit position register. The early release of section 4.4 adds the path
from the position through the release count to the line queue's free count.

The first placement (run 4 of the run table: ideal clocks, parasitics
estimated from placement, the macros' typical view) met setup at the slow
corner with the figures in the following table. They are estimates until the routed and extracted timing
replaces them. The tag macros are clocked at the depth of the registers
around them (section 11), so the earlier tag clock is not used.

=============================================================  ============
Figure                                                         Value
=============================================================  ============
Worst setup slack, all paths (way select)                      11.6 ps
Worst path from the position register (to the realigner copy)  173.1 ps
Total negative slack                                           0 ps
SLVT share of logic cells                                      10.0%
Utilization after repair                                       49.5%
=============================================================  ============

14 Scan and test
================

Full scan has 16 chains. Chains 0 to 14 hold the core domain, split by
location into three stripes of five bands, and chain 15 holds the fabric
domain, so no chain crosses clocks and no lockup latch is needed. Scan
replacement swaps 9,383 flops for ``SDFHx1`` scan flops. Scan ports are
declared in the RTL, and ``scan_out`` is tied low until the chains are
stitched in the flow, each in nearest-neighbour order from its scan input
pin. No chain ends on the first stage of a synchronizer.
The two flops of the core reset synchronizer are not scanned and are bypassed
by ``scan_mode``. The ``shift`` mode holds ``scan_en`` and ``scan_mode`` at 1,
and ``func`` holds both at 0.

15 Rev B ECO
============

The top floorplan's rev B moves L2 east of the tile and decode farther out, so
rev B moves the 286 miss and refill pins to the north third of the east edge
and tightens the west budgets (bundle out 590 ps, redirect 640 ps). The clock
tree, macros, grid, outline, other pins and logic stay as in rev A, and at
most 4% of instances are added or moved. The east strip holds no macro and
leaves routing room for the moved pins. It is not closed to cells in rev A,
so cells placed there may have to move within the 4%. The ECO
is a script on the rev A routed database, proved equivalent to the frozen RTL,
with its own configuration whose limits come first and include rev A's locked
limits.

16 Verification
===============

The reference model and the testbench are written from the interface
specification, independently of the RTL. The testbench runs are given in the
following table, each named by its ``test`` argument with its seed.

=============================  ================================================================
Run                            Content
=============================  ================================================================
``test=workload``              warm-up, three hit passes over an image of bundles of every size
                               and start word, with bundles that end at the last header before
                               padding and 28 two-line bundles (4 aligned to the pair reads, 24
                               straddling them), 48 uncontended redirects, 56 two-line bundles
                               aligned to the pair reads. It prints ``hit_bundles_per_cycle``,
                               ``padding_stream_bundles_per_cycle``,
                               ``two_line_bundles_per_cycle`` and ``redirect_latency_cycles``
                               and gives the activity for power.
``test=miss``, seed 1          fills and replays with the cache enabled, victim choice in a full
                               set by the pointer, by parity errors in every way and by a first
                               parity error in way 1, 2 or 3 (single tag entries corrupted, one
                               error counted), checked by the lookups that follow, redirects
                               during misses, a request held by L2 (model
                               case M6), victim tag, beat and new tag writes placed on each edge
                               from E0-2 to E0+2 of a redirect to another set of the same bank
                               and way, redirects one or two edges before beat 1 to the line
                               being filled or to another line of its set, with free ways and
                               in a full set
``test=disabled``, seed 2      lines served from the fill buffer, enable changed during a fill
                               (M3), redirect between the beats (M4), one line in two ways (M8)
``test=invalidate``, seed 3    walks under traffic, during a fill (M5) and with redirects, code
                               rewritten in memory before a walk, with and without a redirect
``test=registers``, seed 4     every register, ERROR responses, bus corner cases
``test=parity``, seed 5        errors in both banks in one cycle, clear then read, core reset
                               held while the host reads the count
``test=core_reset``, seed 6    ``rst_n`` alone in mid-traffic, redirects at e1 (ignored) and e2
                               (taken) after a release clear of an edge, release 50 ps before
                               and after an edge X with the first redirect at X+3, reset
                               between request and beat 0 and between the beats (M2)
``test=fabric_reset``, seed 7  ``hresetn`` alone in mid-traffic, an access in the first cycle
                               after it, a start after a reset during a walk (M1), a start in
                               the first cycle after a reset at the end of a walk with ``clk``
                               at 3.2 ns, the count cleared by the reset
``test=backpressure``, 8, 9    redirects at a full fetch queue with ``bundle_ready`` high or low
                               at E0, random ``bundle_ready`` at every level with misses, seed 8
                               also changing the enable
``test=random``, seed 10       every stimulus at once
``test=saturation``, seed 11   PARITY_ERRORS held at its limit
=============================  ================================================================

``hit_bundles_per_cycle`` is the number of bundles transferred over the number
of cycles from the first to the last transfer of the hit passes, with
``bundle_ready`` high. ``padding_stream_bundles_per_cycle`` is the same ratio
over the two-line bundles of the hit passes that straddle the pair reads, and
``two_line_bundles_per_cycle`` over the separate run aligned to the pair reads,
measured from its ninth bundle. Each of the three must be 1.000.
``redirect_latency_cycles`` is the largest latency over the uncontended
redirects that hit. The measured values are given in section 4.4.

The bundle checker holds every redirect of every run to section 5 of the
interface specification. From the edge after E0 until the first bundle of the
new stream, a bundle that is offered or transferred must have the target's
``bundle_pc``. The port conflict, code rewrite and full-queue cases print a
``COVER`` line that shows what happened (the reads delayed to E0+7, the old
and new lines delivered, the transfers and withdrawals at E0), and so does the
victim choice case (the pointer's first way and the hits and misses), and so
does the slow clock case (whether each start ran a further walk or was
ignored). The port conflict and full-queue cases fail when no read was delayed
or no bundle transferred or was withdrawn at E0, and the slow clock case when
its resets give only one of the two outcomes.

The miss, fill, redirect, invalidate and reset rules were model-checked in
Murphi before their RTL was written, with one model of the messages and one of
the fetch pipeline that reads the tag state in F2 and writes it on a fill
(section 17). Both are run by ``make model`` outside CI. Each counterexample
is a testbench case.

The RTL is frozen after the first full pass from RTL to GDS. Its last changes
were the line credit of the fetch control and the count clear on a fabric
reset, each made for a failing bench case of the plan review. A later RTL change
needs a reason from a report, a review or a failing test, written in its commit
message.

The plan's own faults and their covering runs are kept in the Talus-IC plan
review. The placed timing of the two critical paths is recorded in the first
placement run record.

.. include:: model_check.rst
