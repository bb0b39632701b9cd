.. ----------------------------------------------------------------------
.. runs.rst   Table of implementation runs
.. ----------------------------------------------------------------------

==============
Run table
==============

Every run of the flow that decided something is listed below, failed ones
too. Slack is at the slow corner in ``func`` and hold at the fast corner.
A dash marks a figure that the stage does not produce. Each record names the
reports that it quotes.

===  ==========  ===========  =======  =======  ========  ========  =====  ==========  ============================
Run  Commit      Stage        WNS ps   TNS ps   Hold ps   Overflow  DRC    Cell area   Record
===  ==========  ===========  =======  =======  ========  ========  =====  ==========  ============================
1    fdef394     synthesis    \-       \-       \-        \-        \-     6,568 um2   synthesis.rst
2    07b658c     synthesis    \-       \-       \-        \-        \-     6,324 um2   synthesis.rst (FQ_DEPTH 2)
3    fdef394     placement    \-       \-       \-        \-        \-     \-          placement.rst (stopped at
                                                                                       the flow check)
4    939d7e2     placement    +11.6    0        \-        0         \-     8,303 um2   placement.rst
5    1a9952f     clock tree   -35.4    -187     -19.6     \-        \-     10,041 um2  backend.rst
6    1a9952f     global       +5.3     0        +14.9     0         \-     \-          backend.rst (detailed
                 route                                                                 route stopped, 37,104
                                                                                       markers after pass 1)
7    b408212     clock tree   -35.4    -187     +4.9      \-        \-     \-          backend.rst (hold margin
                                                                                       5 ps, 5,125 hold buffers)
8    17ff1cb     global       +3.4     \-       +4.8      0         \-     \-          full_pass.rst (detailed
                 route                                                                 route killed, memory)
9    20c3853     clock tree   \-       \-       \-        \-        \-     \-          full_pass.rst (two trials,
                                                                                       withdrawn)
10   20c3853     placement    -183.3   -5,179   \-        0         \-     8,609 um2   full_pass.rst
10   20c3853     clock tree   -250.9   -42,521  +5.0      \-        \-     \-          full_pass.rst
10   ca07c1b     global       -803.9   -311469  -304.5    0         \-     \-          full_pass.rst (before
                 route                                                                 repair, none run)
10   ca07c1b     detailed     \-       \-       \-        \-        15298  \-          full_pass.rst (stopped
                 route                                                                 after pass 2)
11   b1c3b0a     placement    -120.8   -1,499   \-        0         \-     8,653 um2   full_pass.rst (stray
                                                                                       gates put back)
12   8f779f7     placement    +10.0    0        \-        0         \-     8,133 um2   full_pass.rst (way-select
                                                                                       chain kept in order)
13   c1922e8     clock tree   -91.0    -1,132   +4.6      \-        \-     \-          full_pass.rst (trunk at
                                                                                       default width)
13   c1922e8     global       -285.7   \-       -831.6    0         \-     \-          full_pass.rst (long leaf
                 route                                                                 nets; stopped in repair)
14   04975e0     clock tree   -69.3    -647     +5.0      \-        \-     \-          full_pass.rst (gate
                                                                                       copies split by extent)
14   04975e0     global       -58.4    -754     +3.6      0         \-     \-          full_pass.rst (after
                 route                                                                 repair; -188.3 before)
14   04975e0     detailed     -29.1    -345     -7.2      \-        4      \-          full_pass.rst (extracted,
                 route                                                                 slow and fast)
14   826bc03     ECO and      +3.9     0        -7.2      \-        4      \-          full_pass.rst (111 SLVT
                 final                                                                 swaps; sign-off run D)
15   8499d7f     clock tree   -28.1    -169     +2.6      \-        \-     \-          closure.rst (two-corner
                                                                                       port balance)
15   ad9590e     global       -3.8     -4       +2.5      0         \-     \-          closure.rst (after
                 route                                                                 repair; -145.5 before)
15   ad9590e     detailed     +1.1     \-       -4.4      \-        0      \-          closure.rst (extracted
                 route                                                                 after ECO swaps; first
                                                                                       ECO route stopped)
15   68c24a2     ECO and      +1.7     0        +1.2      \-        0      \-          closure.rst (169 cells
                 final                                                                 added, every wire routed
                                                                                       again; 4 slew pins)
16   cfdb4e1     placement    +10.2    0        \-        0         \-     \-          run16.rst (from an empty
                                                                                       build; 53 tie cells added)
16   cfdb4e1     clock tree   -28.1    -169     +2.6      \-        \-     \-          run16.rst
16   cfdb4e1     global       +5.6     0        +4.8      0         \-     \-          run16.rst (after repair;
                 route                                                                 -143.0 before)
16   cfdb4e1     ECO and      +1.0     0        +1.4      \-        0      \-          run16.rst (206 cells added,
                 final                                                                 every wire routed again;
                                                                                       3 slew pins; sign-off
                                                                                       killed for memory)
17   60acdfe     ECO round    +5.6     0        -1.5      \-        0      \-          run17.rst (1 net cut, 27
                 2                                                                     hold buffers, every wire
                                                                                       routed again; no slew miss)
17   d9b0998     ECO round    +5.6     0        +4.2      \-        0      9,064 um2   run17.rst (1 threshold
                 3 and final                                                           swap; SIGNOFF PASS)
17B  4005fa8     rev B ECO    +0.9     0        +3.8      \-        0      \-          revb17.rst (286 pins moved,
                 stage 1                                                               338 cells added, every wire
                                                                                       routed again; 1 slew miss)
17B  c2f9a9e     rev B final  +0.9     0        +3.8      \-        0      9,107 um2   revb17.rst (1 slew swap;
                                                                                       SIGNOFF PASS)
18   c2f9a9e     global       +5.6     0        +4.8      0         \-     \-          clean18.rst (clean clone,
                 route                                                                 databases equal to run 16's)
19   1df805f     ECO to       +5.6     0        +4.2      \-        0      9,064 um2   clean19.rst (clean clone;
                 final                                                                 databases equal to run 17's)
20B  f1546b0     rev B ECO    +0.9     0        +3.8      \-        0      9,107 um2   clean20.rst (clean clone;
                 to final                                                              databases equal to the rev
                                                                                       B ECO's; SIGNOFF PASS)
21   db1dd20     detailed     \-       \-       \-        \-        0      \-          run21.rst (new machine,
                 route                                                                 databases equal to run 16's;
                                                                                       ECO route probes)
22   79053a1     ECO stage    +9.3     0        +0.9      \-        0      \-          run22.rst (probe in a copy
                 probe                                                                 of the flow: touched nets
                                                                                       and 424 more routed, 1,252
                                                                                       neighbours wired otherwise)
22   79053a1     ECO probe,   \-       \-       \-        \-        12     \-          run22.rst (other wires FIXED:
                 other wires                                                           2 of 66,504 untouched nets
                 FIXED                                                                 changed; 12 markers on M2)
23   1940cf4     ECO stage,   \-       \-       \-        \-        12     \-          run23.rst (branch
                 touched                                                               eco-touched-route; same 12
                 nets alone                                                            M2 markers after 2 rounds,
                                                                                       cells moved; stopped)
23c  9bd1320     ECO stage,   \-       \-       \-        \-        12     \-          run23.rst (1,083 nets within
                 touched                                                               1 um of the markers taken up
                 nets alone                                                            too; same 12 markers; stopped)
24a  (branch)    ECO stage,   \-       \-       \-        \-        13     \-          run24.rst (other nets held
                 touched                                                               as special; segfault when
                 nets alone                                                            the router stored access
                                                                                       points)
24c  (branch)    ECO stage    \-       \-       \-        \-        13     \-          run24.rst (access points
                                                                                       cleared; round 2 stopped
                                                                                       with DRT-0218)
24f  61df6f3     ECO stage    +4.6     0        -2.4      0         0      \-          run24.rst (each round in a
                                                                                       worker session; 0 markers
                                                                                       after 4 rounds, 2,520 nets
                                                                                       routed again)
24   66b33c5     ECO round    +6.3     0        -2.5      0         0      \-          run24.rst (1 net cut, 234
                 2                                                                     nets routed again in 2
                                                                                       rounds, 6 min)
24   91230a8     ECO round    +6.3     0        +5.0      \-        0      \-          run24.rst (2 threshold
                 3 and final                                                           swaps)
24   91230a8     sign-off     +6.3     0        +5.0      \-        869    9,064 um2   run24.rst (SIGNOFF FAIL:
                                                                                       routing and drc, markers
                                                                                       against held wires; main
                                                                                       back to the full reroute)
25   f540cc3     placement    -25.5    -55      \-        0         \-     \-          run25.rst (RTL replays stale
                                                                                       lookups; new machine)
25   f540cc3     clock tree   -44.3    -703     +4.9      \-        \-     \-          run25.rst
25   f540cc3     global       -52.3    -1,047   +4.9      0         \-     \-          run25.rst (after repair;
                 route                                                                 -154.8 before; every miss
                                                                                       from bundle_ready)
25A  (copy)      global       -69.4    -873     +4.8      0         \-     \-          run25.rst, section 4 (hold
                 route                                                                 kept in synthesis)
25D  (copy)      global       -39.4    -945     \-        0         \-     \-          run25.rst, section 4 (hold
                 route                                                                 kept, gate insertion at
                                                                                       placement)
25E  8da979f     global       -5.3     -15      +5.0      0         \-     \-          run25.rst, section 4 (hold
                 route                                                                 kept, gate insertion at
                                                                                       placement, gated registers
                                                                                       at 0; carried on as run 26)
26   8da979f     detailed     \-       \-       \-        \-        0      \-          run26.rst (trial E's
                 route                                                                 database; 1 h 58 min)
26   8da979f     ECO,         -21.4    -104     -4.5      \-        \-     \-          run26.rst (routed
                 extracted                                                             database)
26   8da979f     ECO          +0.8     0        +1.9      \-        0      \-          run26.rst (51 SLVT swaps,
                                                                                       169 cells added,
                                                                                       reroute; 6 slew misses)
26   8da979f     ECO round    +5.5     0        +3.3      \-        0      \-          run26.rst (1 split, 40
                 2                                                                     hold buffers, reroute)
26   8da979f     ECO round    +5.5     0        +3.3      \-        0      \-          run26.rst (no swap)
                 3 and final
26   717bca9     sign-off     -10.0    -48      \-        \-        0      \-          run26.rst (SIGNOFF FAIL:
                                                                                       slack and clocks' port
                                                                                       skew; flow read +5.5)
27a  0080253     ECO,         -21.4    -120     -4.5      \-        \-     \-          run27.rst (run 26's route,
                 extracted                                                             SPEF before SDC; -6.8 after
                                                                                       swaps; stopped in route)
27b  9fa8745     ECO          -22.7    -167     -3.4      \-        0      \-          run27.rst (2 wire cuts,
                                                                                       256 cells added; 10 slew
                                                                                       misses; round 2 stopped)
27c  abfb961     ECO          +6.3     0        -1.1      \-        0      \-          run27.rst (11 skew buffers,
                                                                                       248 cells added; port
                                                                                       register at 58.8 ps behind
                                                                                       2 trunk buffers swapped to
                                                                                       RVT; the stage's own
                                                                                       summary read +8.9)
27d  4d35a7c     ECO          \-       \-       \-        \-        \-     \-          run27.rst (stopped by an
                                                                                       error in its first hold
                                                                                       swaps)
27e  c786409     ECO          +3.2     0        -1.1      \-        0      \-          run27.rst (no clock cell
                                                                                       swapped; 248 cells added;
                                                                                       port register at 48.1 ps;
                                                                                       round 2 copies it)
27e  86d4b21     ECO round    +9.3     0        +2.0      \-        0      \-          run27.rst (7 setup and 5
                 3 and final                                                           hold swaps)
27e  76543b2     sign-off     +9.3     0        +2.0      \-        0      9,161 um2   run27.rst (SIGNOFF PASS,
                                                                                       29 passed; 1 h 36 min)
28   b5a746e     global       -5.3     -15      +5.0      0         \-     \-          run28.rst (rebuilt from an
                 route                                                                 empty folder, no swap; equal
                                                                                       to run 26)
28   b5a746e     ECO,         -21.4    -120     -4.5      \-        0      \-          run28.rst (detailed route
                 extracted                                                             3 h 46 min; equal to run
                                                                                       27's reading of run 26's)
29   30e359a     ECO, before  -6.8     \-       -4.5      \-        \-     \-          run29.rst (24 late port
                 its route                                                             buffers to BUFx6f, 35
                                                                                       registers moved up; 366
                                                                                       cells added)
29   30e359a     ECO,         -0.8     -1       -4.1      \-        0      \-          run29.rst (route 4 h 18 min,
                 extracted                                                             40.3 GB; functional port
                                                                                       registers within 29.9 ps
                                                                                       SS, 27.7 ps FF; round 2
                                                                                       copies it)
29   30e359a     ECO round    +0.3     0        +2.0      \-        0      \-          run29.rst (check_clocks
                 3 and final                                                           passes: 29.9 ps SS,
                                                                                       27.7 ps FF; not signed off)
===  ==========  ===========  =======  =======  ========  ========  =====  ==========  ============================
