.. ----------------------------------------------------------------------
.. run25.rst   Run 25 of rev A on the RTL that replays stale lookups
.. ----------------------------------------------------------------------

==========================================
Run record: run 25, rev A
==========================================

1 What ran
==========

Run 25 is the flow of commit ``f540cc3`` run by ``make gds views`` from an
empty build folder on a new 15-core, 48 GB machine with a 40 GB swap file.
Against run 17 the RTL changes in one place: the miss control registers its
idle state with each lookup and requests a miss only when the lookup's
cycle was idle too, so that a lookup made while a fill was still being
written is replayed (interface specification, sections 6.3 and 9). The
flow's scripts are those of run 17 but for the threshold swaps of ECO
round 3, which name their endpoints first.

Synthesis to global routing took 56 minutes (15:11 to 16:07 UTC), while a
bench build and a sign-off run of the function checks shared the machine.
Detailed routing was stopped after 34 minutes, in its second pass, because
setup after the repair at global routing was -52.3 ps (section 2), and the
stages after it would only have swapped thresholds and resized. It was
started again from the same global-routing database at 18:17 UTC so that
the ECO stages' figures on this netlist are known (section 5).

2 Figures by stage
==================

Setup is at the slow corner and hold at the fast corner, from the stage
reports and logs of run 25, against run 16, whose database run 17 carried
on to sign-off.

==================  ==========  ==========  =============================================
Stage               Setup ps    Hold ps     Other
==================  ==========  ==========  =============================================
Synthesis           \-          \-          51,550 cells (run 17: 51,194)
Placement           -25.5       \-          TNS -55.1 ps, 53,540 logic cells, 48.9%
                                            utilization (run 16: +10.2)
Tree                -44.3       +4.9        4,592 hold buffers (run 16: -28.1, +2.6)
Global route        -154.8      -21.9       before repair, no overflow (run 16:
                                            -143.0, -8.8)
Global route        -52.3       +4.9        after repair, TNS -1,046.9 ps, 31
                                            endpoints under 0 (run 16: +5.6, +4.8)
==================  ==========  ==========  =============================================

The repair at global routing ended with::

    final |  1 |  204 |  15 |  1 |  22 | +0.0% | -52.005 | -42380.9 | -1045.9 | 31 | u_realign.u_gate.u_icg_split358/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.

3 The failing paths
===================

Every endpoint under 0 after the repair starts at ``bundle_ready``, whose
rev B budget leaves 590 ps of the cycle outside the block. The paths end at
the enables of the realigner's clock gate and its copies, at the line
queue's free count and at the boundary's position registers. At placement
the worst was (5_place_timing.txt)::

                          590.0  590.0 ^ input external delay
         1    3.0   21.2    6.7  596.7 ^ bundle_ready (in)
         2   10.7   14.1   19.0  615.7 ^ _46527_/Y (BUFx12f_ASAP7_75t_SL)
         1    7.5   50.3   40.9  656.6 ^ _46528_/Y (OR3x2_ASAP7_75t_SL)
    ...
         1    0.8   25.9   39.2 1124.6 v _83209_/Y (OR5x1_ASAP7_75t_SL)
         1    0.7   10.4   19.5 1144.1 v _83210_/Y (AND3x1_ASAP7_75t_SL)
                    10.4    0.0 1144.1 v u_line_queue.free_count[3]_reg/D (SDFHx1_ASAP7_75t_L)
    ...
                                -25.5   slack (VIOLATED)

The placed cells along the path to the realigner's clock gate show the
cause. The port lies at (2.3, 28.9) um and the gate at (29.4, 28.9) um, but
the path meets seven gates, five of them in a cluster at (132 to 135, 64 to
66) um, about 130 um east of the port, beside the boundary's position
registers and the window logic:

=====================  ==================  ==================
Cell                   Function            Place (um)
=====================  ==================  ==================
``_46527_``            port buffer         (2.3, 28.9)
``_46528_``            OR3x2               (57.6, 29.7)
``_46544_``            NAND2x2             (134.8, 65.1)
``_46593_``            OR2x2               (134.4, 65.1)
``_47324_``            AO21x1              (135.4, 64.5)
``_47336_``            OA211x2             (134.4, 65.6)
``_47338_``            INVx5               (132.2, 64.0)
``u_icg/ENA``          clock gate          (29.4, 28.9)
=====================  ==================  ==================

The RTL forms the hold from ``bundle_ready`` and the registered queue
occupancy in one AND gate, and the enable in one more with the window's
presence. ABC takes every input at time zero, so it merged ``bundle_ready``
deep into the window logic, and the placer put that logic among its other
loads in the east. After the tree the clock gate is also clocked 120 to
190 ps ahead of the mean register arrival, which ideal clocks do not show
at placement. Run 17's netlist met the same paths with +5.6 ps at global
routing, so these paths sit at the edge, and a new netlist from a one-flop
change moved them by about 60 ps.

4 Trials at global routing
==========================

Five changes were tried from synthesis to global routing, each in a copy
of the repository with a build folder of its own. Trial E came within
5.3 ps, and its two changes went into the flow (commit ``8da979f``).

=====  ================================================  =========  ========  ==========  ==========
Trial  Change                                            Placement  Tree      GR before   GR after
=====  ================================================  =========  ========  ==========  ==========
A      ``u_boundary.align_hold`` kept in synthesis,      +5.9       -80.0     -248.2      -69.4
       so ABC cannot merge ``bundle_ready`` past it
B      A, and the window's presence and the release      -33.6      \-        \-          \-
       count kept too
C      clock gate pins given -150 ps of insertion at     -92.9      \-        \-          \-
       placement, no net kept
D      A and C                                           +11.4      -86.4     -194.7      -39.4
E      A and C, with the gated registers' clock pins     +10.0      -60.9     -170.3      -5.3
       kept at 0 ps
=====  ================================================  =========  ========  ==========  ==========

B and C were stopped after placement, where the free count (B, -33.6 ps)
and the gate enables (C) stood worse than in run 25. In A the hold is one
OR3 beside the port, but the enable is still formed with the window logic
in the east (165, 89 um) and then spread to the clock gate copies of the
tree stage, so the path still runs east and back. In D the insertion given
to the gate pins also reached the registers behind the gates, whose paths
then looked 150 ps tighter at placement than they are. E sets their
clock pins back to 0 ps, so that only the gates are early, and the
repair at global routing then ended at -5.3 ps (TNS -15.2 ps) with hold at
+5.0 ps and no overflow. D's figures after the repair at global routing are
from its repair log, 38 endpoints under 0.

The two changes of E, as committed:

- synthesis keeps ``u_boundary.align_hold`` as a net
  (``setattr -set keep 1``), so ABC maps the hold as one gate beside the
  port;
- placement gives the clock gates' CLK pins -150 ps of ideal insertion and
  their GCLK pins 0 ps, for global placement and the repair after it. The
  later stages read the SDC alone.

5 Detailed routing and the ECO stages
=====================================

Run 25's detailed route was started again at 18:17 UTC from its own
global-routing database and stopped at 19:17 UTC in its second pass, once
trial E had come within 5.3 ps, so that the machine could route E. No ECO
stage ran on run 25.

Run 26 is trial E's database carried on by ``make gds views`` in the same
copy, whose flow, RTL and scripts equal commit ``8da979f``; detailed routing
started at 19:27 UTC. Its figures go into a record of its own.

6 What was not run
==================

Rev B was not rebuilt on this RTL, no views were written, and ``signoff``
did not run on run 25. The sign-off verdicts of runs 17 and 17B stand for
the RTL before the change (commits ``d9b0998`` and ``c2f9a9e``).
