.. ----------------------------------------------------------------------
.. eco_forecast.rst   Forecast of the ECO's cells from global-route timing
.. ----------------------------------------------------------------------

==========================================================
Run record: forecast of the ECO's cells at global routing
==========================================================

1 What ran
==========

The route stage repairs the block on global-route parasitics with a 5 ps
hold margin and a 10% slew margin. After the detailed route, the ECO
stage extracts the block and repairs it again with the same margins. On
run 16 its first round added 206 cells (179 hold buffers and 27 slew
buffers on 21 nets), and on run 17 the second round cut one scan-enable
net and added 27 hold buffers (Run record: run 16, rev A, section 2;
Run record: run 17, rev A, section 2). Every added cell forces a new
detailed route of the whole block, about 1 h 20 min at 12 threads. This
record measures whether the route stage could have placed those cells
itself with a margin as wide as the error of its estimates, so that the
rounds after the detailed route need threshold swaps only.

``scripts/eco_forecast.tcl`` reads the route stage's database with
``estimate_parasitics -global_routing``, takes every endpoint's slack and
every pin's slew, then reads the extraction of the detailed route of the
same database onto the same netlist and takes them again. Each endpoint
and pin is therefore compared with itself. The script ran in OpenROAD at
2 threads, one session at a time, beside the ECO stage of the running
flow, and wrote its tables outside the build folder. No flow stage ran
and no database was written. Its second mode (``FORECAST_REPAIR``,
``FORECAST_SCOPE``, ``FORECAST_SLEW``) runs the route stage's hold or
slew repair at a wider margin in memory and counts the cells.

The following table names the inputs. Their hashes are those of run 16
(Run record: run 21, rev A to detailed routing, ECO route probes,
section 1), so every figure below is of run 16's databases.

=========================  ======================  ==================================
File                       SHA-256, first 16       Use
=========================  ======================  ==================================
``8_global.odb``           ``160a50cbb456e8ce``    estimates, and the repair trials
``8_route.odb``            ``9b39a0d3f29c32f1``    detailed route of it
``9_eco_before.spef``      ``b1559977957ea1b8``    extraction of ``8_route.odb``,
                                                   written by the ECO stage
=========================  ======================  ==================================

The estimates give the route stage's figures of run 16 again and the
extraction gives the ECO stage's::

                                        estimated    extracted
    worst setup slack, slow (ps)              5.6        -12.3
    worst hold slack, fast (ps)               4.8         -4.9
    slew misses, scan case lifted               0           36
    drivers without parasitics                786          786

Hold is taken at the fast corner, setup at the slow corner and slew at
the worse of the two, all in functional mode. Slew is read with the scan
case lifted, as sign-off judges it.

2 Error of the estimates
========================

The error is the extracted figure minus the estimated one, so a negative
slack error is slack lost on the real wires. The following table gives
its distribution over the 24,245 hold and 24,250 setup endpoints and over
the 12,438 pins with more than 160 ps of extracted slew.

=========================  ========  =======  =======  =======  =======  =======  =======
Quantity (ps)              Min       p1       p5       p50      p95      p99      Max
=========================  ========  =======  =======  =======  =======  =======  =======
Hold slack                 -51.9     -22.0    -11.4    -0.6     +7.1     +15.6    +38.4
Hold, launch to start      -78.8     -48.9    -45.8    -29.5    -25.2    -19.6    +18.4
Hold, start to endpoint    -69.3     -16.6    -6.6     -0.2     +8.6     +17.8    +84.5
Hold, capture clock        -50.7     -49.7    -46.6    -32.1    -27.8    -26.4    -5.9
Setup slack                -69.0     -23.6    -8.2     +4.5     +39.7    +55.5    +100.5
Setup, capture clock       -66.0     -63.6    -60.4    -45.7    -41.1    -36.4    0.0
Slew ratio (extr./est.)    0.63      0.81     0.92     1.00     1.20     1.37     1.79
=========================  ========  =======  =======  =======  =======  =======  =======

The estimates put the clock about 30 ps late at the fast corner and
about 46 ps late at the slow corner, at launch and capture alike, so the
common part cancels and the median slack error is under 1 ps. What is
left spreads both ways: a hold endpoint loses more than 11.4 ps in one
case out of twenty. The spread grows with the wire of the data path, as
the next table shows, and is widest at the data macros (p1 of -37 ps in
columns 0 and 1, -22 ps in columns 2 and 3). The misses do not follow
it, because 129 of them lie in the line queue, whose p1 is -8.3 ps.

=================  =========  =======  =======  =======  ======
Data path wire     Endpoints  p1       p5       p50      Misses
=================  =========  =======  =======  =======  ======
under 10 um        10,182     -6.4     -3.7     -0.5     139
10 to 25 um        2,487      -5.9     -4.0     -0.1     4
25 to 50 um        2,491      -7.8     -5.2     0.0      4
50 to 100 um       3,210      -12.6    -8.3     -0.9     9
100 to 200 um      1,898      -22.2    -13.5    -1.8     15
200 um and over    3,977      -32.4    -22.6    -4.2     0
=================  =========  =======  =======  =======  ======

A miss is an endpoint under the ECO stage's 5 ps hold margin on the
extracted wires.

3 Hold misses and the route stage margin
========================================

171 endpoints are under 5 ps on the extracted wires, against the 179
hold buffers that run 16's first round inserted after its threshold
swaps. Only 5 of them are under 0 ps. They had 5.0 to 24.2 ps on the
estimates (median 6.0 ps), so the route stage had left them just above
its own margin. The next table sorts them by their error.

====================  ======  ===============
Error (ps)            Misses  Under 0 ps
====================  ======  ===============
under -10             4       1
-10 to -5             18      4
-5 to -2.5            39      0
-2.5 to -1            81      0
-1 and over           29      0
====================  ======  ===============

So 110 of the 171 lost less than 2.5 ps. Most misses are scan hops
(139 scan inputs with less than 10 um of data path wire, nearly all in
the line queue), which the route stage repaired to 5 ps and the ECO stage
judges at the same 5 ps. The 5 misses under 0 ps are four write-data
pins of the data macros (``u_data_col3.g_way[0]`` ``wd_in[163]``,
``wd_in[161]``, ``wd_in[189]`` and ``u_data_col2.g_way[0]`` ``wd_in[68]``,
-4.9 to -1.0 ps) and ``u_fetch_queue.g_entry[2].stored[529]_reg/D``
(-0.4 ps).

A repair to margin M at global routing leaves an endpoint at M plus its
error once routed, if the error stays, so each miss needs M at least the
target minus its error. The following table gives the margin that covers
all, 95% and 90% of the misses, for the ECO stage's 5 ps and for the
sign-off's 0 ps.

=================================  ======  =======  =======  =======
Endpoints, target                  Misses  All      95%      90%
=================================  ======  =======  =======  =======
all, 5 ps                          171     25.8     13.1     10.8
all, 0 ps                          5       10.3     10.3     10.3
data macro write data, 5 ps        20      25.8     20.7     15.3
data macro write data, 0 ps        4       10.3     10.3     10.3
=================================  ======  =======  =======  =======

The cost was measured by running the route stage's
``repair_timing -hold`` (20% buffer cap, 70% utilization) at the wider
margin on run 16's ``8_global.odb``. For the data macros alone the extra
margin was given as 8 + M - 5 ps of hold uncertainty on the clock pins of
the 16 data macros, with the repair at its usual 5 ps. The last two
columns apply each miss's error to its slack after the trial.

=============  ======  =========  ========  ========  ======  =========  =========
Margin (ps)    Scope   Endpoints  Buffers   Area um2  Setup   Misses at  Misses at
                       repaired                       ps      5 ps or    0 ps or
                                                              more       more
=============  ======  =========  ========  ========  ======  =========  =========
5 (today)      all     2          \-        \-        +5.6    0          166
7.5            all     1,361      1,359     99.1      +5.6    141        171
10.8           all     4,301      4,243     309.3     +5.6    162        171
10.4           macros  48         60        4.4       +5.6    13         170
15.4           macros  109        124       9.0       +5.6    18         170
=============  ======  =========  ========  ========  ======  =========  =========

A margin of 10.8 ps for all endpoints foresees 162 of the 171 misses, but
it buffers 4,301 endpoints to do so: 4,243 cells, 6.7% of the route
stage's 62,959 and 3.4% of the signed-off cell area of run 17
(9,064 um2), about 24 buffers for each buffer of the ECO's first round.
Setup stays at +5.6 ps in every trial, since the repair keeps it.

4 Slew misses and the route stage margin
========================================

36 pins on 6 nets miss the 320 ps limit on the extracted wires, and 143
pins on 23 nets are over the 288 ps to which the ECO stage's
``repair_design`` repairs (run 16 mended 21 nets). Every one of them was
under 288 ps on the estimates. The following table lists the 6 nets. A
net is foreseen at a margin m when its worst estimated pin is over
320 (1 - m/100) ps, and a repair to that bound ends under 320 ps once
routed when m is at least 1 minus the ratio of its estimated to its
extracted worst slew.

==========================  =====  ========  =========  =========  =========  ======
Net                         Loads  Wire um   Estimated  Extracted  Foreseen   Mended
                                             ps         ps         at %       at %
==========================  =====  ========  =========  =========  =========  ======
``net11378``                64     75.0      281.4      347.9      12.1       19.1
``net16032`` (clock-gate    9      167.9     283.6      340.1      11.4       16.6
SE pins, entry 0)
``u_data_col2.chain[157]``  1      114.1     234.1      333.3      26.8       29.8
``_09381_``                 2      106.5     270.1      328.4      15.6       17.8
``net16036`` (clock-gate    46     118.1     255.7      328.0      20.1       22.0
SE pins)
``data_we[6]``              1      91.8      270.6      323.2      15.4       16.3
==========================  =====  ========  =========  =========  =========  ======

The pins of ``net16036`` read their worst at the fast corner (328.0 ps
against 318.9 ps at the slow corner). The extracted to estimated ratio
grows with the wire: its 95th percentile is 1.09 on nets under 25 um and
1.28 to 1.30 on nets of 50 to 150 um. The next table gives the cost of a
wider slew margin, from the estimates and from ``repair_design`` run at
that margin with the scan case lifted, as the route stage runs it.

==========  ====  ===========  =========  =====  ===========  ==========
Margin (%)  Nets  Misses       Mended     Cells  Setup after  Hold after
                  foreseen                added  (ps)         (ps)
==========  ====  ===========  =========  =====  ===========  ==========
10 (today)  0     0 of 6       0 of 6     \-     +5.6         +4.8
16          45    4 of 6       0 of 6     76     +5.6         +0.3
22          88    5 of 6       5 of 6     158    +5.6         +1.7
27          154   6 of 6       5 of 6     260    +0.5         -1.4
30          202   6 of 6       6 of 6     337    -5.9         -5.6
==========  ====  ===========  =========  =====  ===========  ==========

Nearly every net over the bound is 50 um long or more (84 of 88 at 22%),
so a margin kept to long nets would cost about the same.

5 What it means
===============

A margin as wide as the estimate error does not pay at this block. The
error is spread over all 24,245 hold endpoints and not gathered in the
misses, so a margin that foresees 90% of the ECO's hold buffers makes the
route stage insert 4,243 to save 179. For slew, the margin that mends all
6 nets is 30%, which inserts 337 cells and takes setup to -5.9 ps and
hold to -5.6 ps before the timing repair. Raising the route stage's
margins across the block so that the ECO rounds need only swaps is
therefore not supported.

The data support a narrower form of it:

- Hold at the data macros. The four write-data pins under 0 ps have the
  widest errors of the misses. A 10.4 ps margin on the 16 data macros
  alone (5.4 ps of hold uncertainty on their clock pins around the route
  stage's ``repair_timing -hold``, taken off again before any report)
  cost 60 buffers and 4.4 um2 in the trial, left setup at +5.6 ps and
  forecasts 170 of the 171 misses at 0 ps or more.
- Hold target in the ECO stage. 166 of the 171 misses are between 0 and
  5 ps, under the ECO stage's margin but not under the sign-off's. That
  margin covers the wires of new buffers. Where a round adds no cell, no
  wire changes, so its swaps can aim at 0 ps. With the macro margin above
  this leaves one endpoint (``stored[529]_reg/D``, -0.4 ps) for the
  swaps.
- Slew stays with the ECO's second round. A 22% margin mends 5 of the 6
  nets for 158 cells, six times the ECO's own 27, and
  ``u_data_col2.chain[157]`` needs 29.8%. The cut of a missing net on
  its extracted wires remains the cheaper remedy.

Both hold changes belong in the route and ECO stage scripts and have not
been made. They need a routed run to prove them before they replace the
buffers of the first round.

6 Not measured
==============

- Whether each endpoint's error stays the same after a repair at a wider
  margin. The "misses at 0 ps or more" columns assume it does. Proving it
  needs a detailed route of the repaired database, which was not run.
- The ECO stage's threshold swaps before its buffers (86 to SLVT for
  setup, 8 for hold on run 16). Misses are counted on the routed database
  before them, which gives 171 against 179 buffers.
- The 27 hold buffers of run 17's second round. They come from the
  reroute after the first round's cells, and a round that adds no cell
  does not reroute.
- Whether a threshold swap can mend ``stored[529]_reg/D`` or the slew of
  ``u_data_col2.chain[157]``.
- The slew trials ran ``repair_design`` alone, without the route stage's
  timing repair after it, and the extracted slew of the nets it made is
  not known. Capacitance and fanout were not compared, and the shift
  mode was not timed.
- The macro margin was given through clock uncertainty in this script
  only. The route stage's own script was not changed or run.
