.. ----------------------------------------------------------------------
.. checks.rst   The project's own checks and their failure runs
.. ----------------------------------------------------------------------

================================
Run record: the project's checks
================================

1 Checks
========

The project's own checks cover what the sign-off command does not measure.
Each one was run once on a deliberately broken input, in a scratch copy, and
failed as the table shows. The broken inputs were never committed.

==================================  ================================  ========================================
Check                               Broken input                      What it printed
==================================  ================================  ========================================
``scripts/check_floorplan.tcl``     ``bundle_op[5]`` moved to the     exit 1, 3 failures, naming
                                    east edge with ``place_pin``      ``bundle_op[5] (east)``
``scripts/check_floorplan.tcl``     the power-grid database, whose    exit 1, plain flops reported
                                    flops are not yet scan flops
``flow/place.tcl`` checks           one data macro moved onto its     stopped with ``macro ... overlaps ...``
                                    neighbour                         naming both data macros
``scripts/scan_shift.py``           ``SE`` of one flop of chain 7     ``FAIL 88 bits wrong (39 unknown)``
                                    tied low                          on chain 7, exit 1
``scripts/scan_shift.py``           ``SI`` of that flop moved to      ``FAIL chain 7: 0 scan paths leave
                                    another net                       net _06620_``, exit 1
``scripts/reset_xcheck.py``         reset removed from                ``ahb_hresp=x``, exit 1
                                    ``error_last`` in the RTL
``scripts/check_clocks.tcl``        no routed database                ``FAIL missing build/talus/final.odb``,
                                                                      exit 1
==================================  ================================  ========================================

2 Results on the design
=======================

On the placed and stitched database of run 4 (``runs.rst``) the floorplan
check passes. The scan shift simulation passed on all 16 chains of a
stitched netlist from an earlier placement (9,384 scan flops, 623 or 624 per
core chain and 37 on the fabric chain). The port-register spread, clock insertion and skew
moved from the targets check to ``scripts/check_clocks.tcl``, which reads the
routed database and its extracted parasitics at both corners. The four-state
reset simulation passes on the frozen RTL.

On the final database of run 14 (``make own-checks``, scripts of commit
f88dfda with the fix below):

===============================  =======  ==============================================
Check                            Result   Figures
===============================  =======  ==============================================
``scripts/scan_shift.py``        pass     16 chains, 9,384 flops, on ``final.v``
``scripts/reset_xcheck.py``      pass     523 samples, 2 fill beats
``scripts/check_targets.tcl``    pass     47.9% starting utilization, 1.600:1, SLVT
                                          16.1% of 63,843 cells, pin edges and order,
                                          13.60 Gops/s
``scripts/check_clocks.tcl``     fail     clk port registers within 32.8 ps of the mean
                                          (slow) and 43.7 ps (fast), against 30; hclk
                                          within 1.0 and 0.9 ps
===============================  =======  ==============================================

The first run of ``scripts/check_clocks.tcl`` on a routed database failed
with ``FAIL clk slow: no registers found``: it read the arrivals from a
timing graph that nothing had brought up to date. It now updates the graph
first. The throughput figure of the targets check is read from the last
function sign-off report in the build folder (``build/signoff/function``),
which is not part of the full run's folder.

