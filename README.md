# Talus-IC

Talus-IC is the instruction cache and slot expander of one core of a 16-slot
VLIW DSP. It holds compressed bundles in a 32 KB, 4-way set-associative cache
built from 24 SRAM macros (8 tag, 16 data), realigns each bundle from any word
offset and expands it into 16 slots with NOP fill, and delivers one expanded
bundle per core cycle on hits (13.6 Gops/s at 850 MHz). Misses fetch a 64-byte
line from L2 in two 256-bit beats. A small AHB-Lite register slave on the
fabric clock enables the cache, invalidates it and counts tag parity errors.
The block is one flat hardened level, `talus`, in ASAP7, and the SoC places
two copies.

<img src="runs/floorplan.png" width="450" alt="Floorplan of the talus block">

*Final database of run 27 (rev A after ECO round 3, present RTL, signed
off), drawn by scripts/floorplan_picture.py: data columns c0 to c3 with
their tag banks at the channel heads, cells coloured by unit (flow buffers
grey), ports by pin group. A gate takes the unit of the net it drives or of
its neighbours. The routed picture of run 27 is runs/layout.png.*

## Targets

The following table gives each target of the specification and the figures
measured in both revisions, each with the run and commit that gave it. Rev A
is run 27 (runs/run27.rst), the ECO stages of the present flow on run 26's
route of the present RTL, signed off on commit 76543b2. Rev B is run 17B,
the rev B I/O ECO on run 17 (runs/revb17.rst), which is of the RTL before
the replay of stale lookups and has no layout of the present RTL. The
figures come from the sign-off runs, final stages, views stages or own
checks. The SRAM macros have only a typical timing view, so every figure
that depends on them is an estimate (Talus-IC architecture plan, section 5).

| Target | Limit | Rev A | Run | Rev B | Run |
|---|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) | setup +9.3 ps at SS in `func`; the slack check passes | run 27, 76543b2 | setup +0.9 ps; the slack check passes | run 17B, c2f9a9e |
| Hold | no violation | +2.0 ps at FF | run 27, 76543b2 | +3.8 ps at FF | run 17B, c2f9a9e |
| Port budgets | rev A: signoff/talus.limits.toml; rev B: bundle 590 ps, redirect 640 ps, miss and refill 590 ps | met (slack and sdc checks) | run 27, 76543b2 | met (slack check on the SDC, which holds the rev B budgets; `check_targets`) | run 17B, c2f9a9e |
| Throughput on hits | 1 bundle per cycle | 1.000 (13.6 Gops/s), also 1.000 on two-line and padding streams | run 27, 76543b2 | 1.000 (sign-off bench, RTL before the change) | run 17B, c2f9a9e |
| Redirect to first bundle | at most 6 cycles | 6 | run 27, 76543b2 | 6 | run 17B, c2f9a9e |
| Cells | about 49,000 (ceiling 98,000) | 51,226 after synthesis, 64,382 placed cells without fill and taps (`check_targets`) | run 27, 76543b2 | 63,494 placed cells | run 17B, c2f9a9e |
| ECO cells | rev B: at most 4% of rev A's instances added or moved (2,554 of run 17's 63,869) | \- | | 338 added, 0 moved of 2,554 (sign-off goal) | run 17B, c2f9a9e |
| Starting utilization | 48% | 47.9% (`check_targets`) | run 27, 76543b2 | 47.9% (`check_targets`) | run 17B, c2f9a9e |
| Aspect | 1.6:1, taller than wide | 1.600 (`check_targets`) | run 27, 76543b2 | 1.600 | run 17B, c2f9a9e |
| Outline | die area at most 70,582 um2 | 70,581 um2 | run 27, 76543b2 | 70,581 um2 (frozen) | run 17B, c2f9a9e |
| Frozen clock tree, logic, macros, grid | rev B: unchanged from rev A | \- | | the sign-off's frozen and equiv checks pass; `check_frozen_macros` passes | run 17B, c2f9a9e |
| SLVT share | at most 35% of cells | 14.1% of 64,382 cells | run 27, 76543b2 | 15.7% of 63,494 cells | run 17B, c2f9a9e |
| Coverage | 90% lines and branches | 441 of 441 lines, 223 of 223 branches | run 27, 76543b2 | RTL before the change; the coverage check passes | run 17B, c2f9a9e |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (survivor 21) | run 27, 76543b2 | the mutants check passes (survivor 21) | run 17B, c2f9a9e |
| Port-register spread | 30 ps of the mean | 46.8 ps slow, 36.6 ps fast (`check_clocks`, fails); the sign-off's clocks check passes | run 27, 76543b2 | 38.4 ps slow, 33.6 ps fast (`check_clocks`, fails); the sign-off's clocks check passes | run 17B, c2f9a9e |
| Clock insertion | about 440 ps (plan, corrected) | 378.5 ps SS, 297.4 ps TT, 252.3 ps FF mean (views stage) | run 27, 76543b2 | 393.1, 306.3, 257.1 ps | run 17B, c2f9a9e |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss, every corner and mode (electrical check) | run 27, 76543b2 | no miss (after one threshold swap) | run 17B, c2f9a9e |
| Global-route overflow | none | 0 (trial E of run 25, carried on as runs 26 and 27) | run 26, 8da979f | not reported: the ECO's incremental global route runs with congestion allowed and wrote no congestion report; its detailed route ended with 0 markers | run 17B, c2f9a9e |
| Router markers | none | 0; the routing check passes | run 27, 76543b2 | 0; the routing check passes | run 17B, c2f9a9e |
| Static IR drop | 3% per rail | 1.54% (10.8 mV); the ir check passes | run 27, 76543b2 | 1.54% (10.8 mV); the ir check passes | run 17B, c2f9a9e |
| DRC, LVS | no error | DRC passes (the kit's deck, 150 of 748 windows); the kit has no LVS deck, and the sign-off's metal trace passes | run 27, 76543b2 | the same checks pass | run 17B, c2f9a9e |
| Power | no limit given; for IR drop 3.0 mW per 64x256 and 0.3 mW per 64x21 macro | 145.5 mW (sign-off figure, TT) | run 27, 76543b2 | 145.6 mW | run 17B, c2f9a9e |

## Status

The RTL on main replays a lookup that was made while a fill was still being
written, instead of requesting its miss (interface specification, sections
6.3 and 9; `test=miss` checks it). Rev A is laid out on this RTL and signed
off: run 27 (runs/run27.rst) ran the ECO stages of the present flow on run
26's detailed route (runs/run26.rst, commit 8da979f), and `signoff run` on
its final database (commit 76543b2) gave SIGNOFF PASS talus, 29 passed:
setup +9.3 ps at SS, hold +2.0 ps at FF, no slew, capacitance or fanout
miss, 0 router markers, and every one of the 944 port registers within the
clocks check's 5% of the period (the flow's own reading: 48.1 ps of the
mean at SS). The ECO stages read the extraction ahead of the SDC
(`flow/routed.tcl`), balance the port registers with the scan chain ends
among them (`flow/eco_ports.tcl`), give the capture clock of a setup path
under 5 ps a buffer of its own where the paths launched behind it allow
(`flow/eco_skew.tcl`; 11 pins in run 27), keep every cell that drives a
clock net out of their threshold swaps, and swap to faster twins in ECO
round 3 until setup reaches 5 ps. Of the own checks that ran after it,
`scan_shift`, `reset_xcheck` and `check_targets` pass and `check_clocks`
fails (46.8 ps slow, 36.6 ps fast against 30 ps) under its pending row;
the summary of `make signoff-reva` passes.

Rev B has not been laid out on this RTL: the rev B I/O ECO on run 27's
final database (`make revb views-revb`, about 1 h 30 min) and its sign-off
(`make signoff-revb`, about 1 h 40 min) have not run, so rev B's figures,
views and sign-off below are of the RTL before the change.

The following table gives the verdict of `signoff run` for each revision and the results of
the own checks that run after it.

| Revision | Verdict | Run, commit | Own checks |
|---|---|---|---|
| Rev A | SIGNOFF PASS talus, 29 passed (present RTL) | run 27, 76543b2 | `check_clocks` fails, `scan_shift`, `reset_xcheck` and `check_targets` pass |
| Rev B | SIGNOFF PASS talus_revb, 30 passed (RTL before the change) | run 17B, c2f9a9e | `check_clocks` fails, `scan_shift`, `reset_xcheck`, `check_targets` and `check_frozen_macros` pass |

On the RTL before the change, a clean clone with an empty build folder built
both revisions again in runs 18 to 20, with every database, netlist and
committed view equal to those signed off (the GDS and SPEF files but for
their dates), and `signoff` gave the same verdicts there (rev A on 1df805f,
rev B on f1546b0). Run 28 (runs/run28.rst) builds rev A again from an
empty build folder on commit b5a746e (run 27's flow), on a machine with 47.2 GiB of RAM and
no swap: its placement, clock tree and global routing gave run 26's figures
to the tenth of a picosecond (+10.0 ps; -60.9 and +4.9 ps; -5.3 and +5.0 ps,
no overflow). Its detailed route ended with 0 router markers, and the ECO
stage's reading of it equals that of run 27's starts on run 26's route
(-21.4 ps of setup, TNS -120.0 ps, -4.5 ps of hold, the worst port register
at -64.2 ps). That ECO stage was stopped in its route, so run 27 has not
been rebuilt in full.

The registers that set run 27's `check_clocks` figures were read on run
28's extracted route, which is run 26's: every functional port register
beyond 30 ps hangs on a leaf of the clock tree stage's own late-register
buffers (`clkbuf_port_late*`, BUFx4), which that stage judges on placement
wires; the routed wires put them up to 47.8 ps late at SS (the fetch
queue's entry 0 and the redirect target registers) and 36.5 ps late at FF
(free-running refill registers). From this commit the ECO stages resize
those buffers on the extracted wires, move up what is still late, and hold
the functional port registers to 25 ps, with the plan's 30 ps as the limit
for a skew buffer behind them (`flow/eco_ports.tcl`, `flow/eco_skew.tcl`).
Run 29 (runs/run29.rst), the ECO stages of this flow on run 28's route,
started at 03:49 UTC on 2026-12-28: before its route they gave 24 of those
buffers BUFx6f and moved 35 fetch queue registers up; in a trial session
of the same steps on the same database the functional port registers went
from 47.8 ps (SS) and 36.5 ps (FF) to 24.3 and 26.5 ps, timed without the
new wires. Its ECO stages and final stage ended with 0 router markers,
+0.3 ps of setup and +2.0 ps of hold in the flow's own reading (run 27:
+9.3 and +2.0 ps), and `check_clocks` on its final database passes: the
functional port registers lie within 29.9 ps of the mean at SS and 27.7 ps
at FF. Its sign-off had not ended at this commit, and its `rebuilt` check
fails until views/reva holds run 29's views. Until run 29 is signed off, rev A's figures, views/reva and the rev A rows
of runs/signoff.csv are run 27's, made by the ECO stages before this
change.

On such a machine `make signoff` runs the sign-off at `-j 1` (its memory
check asks 43 GiB; see Build). It builds rev B on the present RTL, while
views/revb and the rev B rows of runs/signoff.csv are run 17B's, of the RTL
before the change, and its rebuilt and record checks compare the new build
with those; so no passing rev B verdict can be claimed for a clean checkout
until rev B has been laid out and signed off on this RTL.

The design is not signed off by the project's own definition while
`check_clocks` misses its 30 ps, because that definition asks the own checks
to pass as well as `signoff`. `make signoff` prints each verdict and each own
check at its end and exits with 0 only when both verdicts are SIGNOFF PASS
and every own check that fails stands under its pending row, which
`check_clocks` does (scripts/signoff_summary.py; `make signoff-reva` ended
with it on run 27, and no `make signoff` of both revisions has run in one
piece on the present RTL). `signoff run --release` allows nothing
open, so it does not pass while the rows of signoff/pending stand. No such
run is recorded.

The open rows of signoff/pending are listed below.

| Row | Figure | Cause |
|---|---|---|
| `check_clocks` | clk port registers within 46.8 ps (slow) and 36.6 ps (fast) of the mean in run 27, 38.4 and 33.6 ps in run 17B, against 30 ps; run 29, not yet signed off, passes with 29.9 and 27.7 ps | in runs 14 to 17, wire-dominated clock trunks to the north-east free-running refill registers, after three attempts (runs/closure.rst, section 2.5); in run 27, the clock tree stage's late-register buffers, judged on placement wires, which the ECO stages now resize (see Status) |
| `eco_incremental_route` | the ECO stages route every signal wire again; run 24's route of the touched nets (other nets held as special nets in a worker session, branch `eco-touched-route`) ended with 0 router markers in 38 min, but rev A built on it failed `signoff`: routing 869 markers, drc 293 errors (run 24, 91230a8) | the router does not keep the corner, end-of-line and spacing rules against the held special wires; every routing marker pairs a net that the route took up with another (runs/run24.rst, section 6) |
| `revb_port_budgets` | the rev B budgets (bundle 590 ps, redirect 640 ps) in signoff/talus_revb.targets.toml do not bind, in fourteen tries with signoff 1.6d | a fault of the command; `check_targets` holds the SDC to the rev B budgets in its place |
| `slow_core_invalidate` | after a fabric reset, INVALIDATE reads 0 while a further walk is pending with the core clock slower than about 267 MHz, and a start written just after a read of 0 can be ignored, seen from about 385 MHz down; the wait of the integration notes, section 10.1, applies after every fabric reset at every clock ratio | after a fabric reset cuts a walk, the old walk's acknowledge ends the next request; the RTL is not changed for it |

Release 1.0 is not marked. Rev B has no layout of the present RTL, the rows
above stand, the ECO stages still route every signal wire again, and no `make
signoff` has run in one piece from a clean clone.

Since run 17, on which rev B's figures stand, the flow's stages on main
have changed in these places:
synthesis keeps `u_boundary.align_hold` as a net, placement gives the 15
clock gates' clock pins -150 ps of ideal insertion with their gated clock
pins at 0 (both from commit 8da979f, run 26), the threshold swaps of
ECO round 3 name their endpoints before the first swap (a crash of run 24's
round 3 with two endpoints; run 26's round 3 found no endpoint), and the
ECO stages changed as given above (run 27). The ECO stage's own copy path,
for a routed database that already meets timing, the electrical limits and
the port register balance, ends its script with `return` at the top level,
which stopped ECO round 2's copy path in run 27 until that was changed to
`exit`; the ECO stage's copy path has not run and was left as it is, so
that the ECO stage's inputs stay those of run 27. Run 24
(runs/run24.rst) built the route of the touched nets to 0 router markers
on a branch and rev A on it: setup +6.3 ps and hold +5.0 ps at sign-off,
ECO stage 38 min and ECO round 2 11 min, against 1 h 26 min and 1 h 29 min,
but SIGNOFF FAIL on routing and drc, so it was taken back. The forecast of
the ECO's cells at global routing (runs/eco_forecast.rst) found that a
block-wide hold margin wide enough for the ECO's repairs costs about 24
buffers for each one saved. The erratum of `slow_core_invalidate` and its
workaround are in the integration notes, section 10.1. `make signoff` prints
a table of the time of each stage (build/stage_times.txt) ahead of its
verdicts.

The history of runs 15 to 27 is in [runs/history.rst](runs/history.rst) and
the run table in [runs/runs.rst](runs/runs.rst).

## Build

The following table gives the make targets.

| Target | Result |
|---|---|
| `make sim` | all bench runs on the RTL |
| `make sim-errata` | the workaround run of erratum `slow_core_invalidate` (passes) and the failing case (the row's miss, so the target fails) |
| `make model` | Murphi models (outside CI) |
| `make synth` ... `make place` | `build/talus/1_synth.v` to `5_place.odb` |
| `make stitch cts route detail eco eco-slew eco-hold final` | scan chains, clock trees, global and detailed routing, the ECO stage, ECO round 2 (slew on the new wires), ECO round 3 (setup and hold by threshold swaps), final views |
| `make views`, `make revb`, `make views-revb` | hand-off views of rev A, the rev B ECO (`build/talus_revb/`), its views |
| `make gds` | `build/talus/final.gds` |
| `make signoff` | `make check-memory` (RAM and swap for `SIGNOFF_JOBS`, by default 2 or 1, the larger that the machine holds), then every stage to GDS, `signoff run` and the own checks for rev A (`make signoff-reva`), then the same for rev B (`make signoff-revb`, own checks `make own-checks-revb`), then a summary of both verdicts and the own checks against signoff/pending |

Each stage saves its database and reruns only when the content of its inputs
changes. `FLOW_THREADS` (8) and `ROUTE_THREADS` (12) are fixed so that runs
repeat exactly: from an empty build folder, a clean clone of commit `c2f9a9e`
rebuilt the netlist and the databases up to global routing equal byte for
byte to those of run 16. Every stage, view session and sign-off run appends
its start and end to `build/stage_times.txt`, and `make signoff` prints the
table of them (scripts/stage_times.py) ahead of its verdicts.

On this 15-core, 48 GB machine, synthesis to global routing took 32 min in
that clone. In run 16 detailed routing took 1 h 19 min at 12 threads (peak
35.1 GB) and the ECO stage, which routes the block again, 1 h 26 min (peak
38.0 GB). ECO round 2 routes it once more (1 h 29 min in run 17, peak
37.7 GB), and ECO round 3 and the final stage take 2 min each, so rev A
takes about 4 h 50 min to GDS. Run 26 took longer: detailed routing 1 h 58 min
(peak 35.6 GB), the ECO stage 1 h 57 min (peak 38.8 GB) and ECO round 2
2 h 7 min (peak 38.2 GB), each of them for part of its time beside a CI run
or other work, and ECO round 3, the final stage and the views 2, 3 and
4 min. In run 27 the ECO stage took 2 h 8 min (peak 39.5 GB), ECO round 2
copied its database in 3 min, and ECO round 3, the final stage and the
views took 12, 4 and 4 min. The rev B ECO (`make revb`) takes 1 h 24 min
(1 h 17 min of it the detailed route, peak 36.4 GB), and its views 4 min.
In run 28, on another machine of the same kind without swap, synthesis to
global routing took 1 h 13 min (beside CI and sign-off runs for 42 min of
it) and detailed routing 3 h 46 min at the same 12 threads (peak
35.1 GB).
With the route of the touched nets of run 24 (branch `eco-touched-route`),
the ECO stage took 38 min and ECO round 2 10 min 47 s, but rev A built on it
failed the sign-off (see Status), so the flow keeps the reroute of every
wire.

`make signoff` runs `signoff run` at `-j 2` on a machine with 60 GiB of RAM
and swap together and at `-j 1` on one with 43 GiB, and fails ahead of the
first stage on one with less, or with under 40 GiB of RAM for the detailed
routes (`make check-memory`, scripts/check_memory.py, which prints the swap
file to add). `SIGNOFF_JOBS=N` on the command line sets the count, and the
check then holds the machine to it. The figures are the largest seen:
`signoff` itself at 26 GB (run 16, `-j 3`), one Yosys process of its `rtl`
check at 16.5 GB (run 16), counted once for each job, and the ECO stage's
detailed route at 39.5 GB (run 27). So a 48 GB machine without swap runs
the sign-off at `-j 1`, and with a swap file of 13 GB or more at `-j 2`.
Without swap, run 16's sign-off was killed for memory at `-j 6` and `-j 3`.
The full `signoff run` took 1 h 28 min for rev A and 1 h 59 min for rev B
on run 17, and 1 h 36 min for rev A on run 27, each at `-j 2` with the
machine to itself and a 40 GB swap file added. No sign-off run at `-j 1`
is recorded, so its time and peak memory are not known. The router and the
sign-off run need the machine to themselves, so `make signoff` from an
empty build folder takes about 9 h 30 min at `-j 2`, and longer at `-j 1`.
In the clean clone of runs 18 to 20 the routers ran slower on the same
thread count (detailed routing 1 h 36 min, the ECO stage 1 h 58 min, ECO
round 2 1 h 48 min, the rev B ECO's first stage 1 h 45 min), rev A's
`signoff run` took 1 h 46 min and rev B's 1 h 29 min, and both revisions
together took about 11 h 20 min. No `make signoff` has yet run in one piece
from a clean clone.

## Test

CI runs `bash .ci/run`, which runs the test command:

    make ci

It runs `signoff run signoff/talus.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement (`make flow-ci`), then
`signoff run --early` on the placed database and the floorplan check
(`scripts/check_floorplan.tcl`), and prints a line of passed and failed
steps. On a clean clone of commit `69557df` (run 27's signed-off flow), with
an empty HOME and the machine to itself but for a floorplan picture, it
printed "4 passed, 0 failed" after 13 min 9 s on this 15-core machine. On
`a0955fd` (the sign-off job count from the machine's memory), with an empty
HOME, on a machine of the same kind with 47.2 GiB of RAM and no swap, beside
the rebuild's synthesis to clock tree stages, two early sign-off runs and
a sign-off `rtl` run at `-j 1`, it printed "4 passed, 0 failed" after 32 min 26 s,
and on `faeb483`, the same way beside run 28's ECO stage, after 38 min 15 s.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only SIGNOFF PASS counts as signed off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `rumur`
for `make model`. `.ci/run` installs the Debian packages that it uses.

## Layout

The following table gives the folders of the repository.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | behavioural models of the two SRAM macros, Murphi models |
| tb/ | testbench, reference model, L2 model, AHB master |
| flow/ | constraints by mode, one Tcl script per flow stage, pin order files |
| eco/ | the rev B I/O ECO |
| signoff/ | sign-off configuration, locked limits, pending list |
| scripts/ | the project's own checks, the sign-off summary, memory check and stage-time table, the ECO forecast; the probes of runs 21 and 22 into the ECO's route are in scripts/route_probe/ at commit 557d6e0 |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table, run records, run history, floorplan and layout pictures |
| views/ | committed hand-off views of rev A and rev B |
