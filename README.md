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

*Final database of run 17 (after ECO round 3), drawn by
scripts/floorplan_picture.py: data columns c0 to c3 with their tag banks at
the channel heads, cells coloured by unit (flow buffers grey), ports by pin
group. A gate takes the unit of the net it drives or of its neighbours. The
routed picture of run 17 is runs/layout.png.*

## Status

Release 1.0 is **not reached**. `signoff` passes both revisions (SIGNOFF
PASS for `talus` and for `talus_revb`), but the block is not signed off
against every target of the specification: the port-register spread of
`clk` misses its 30 ps in both revisions (`check_clocks`, a pending row).
A clean checkout of the repository has built both revisions again, and
`signoff` passes both there too (below).

Rev A: run 17 (record in runs/run17.rst) is run 16's database through the
ECO stage (flow of commit `cfdb4e1`) carried on by ECO round 2 and ECO
round 3. Round 2 cut the one net whose far loads missed the slew limit
half way with a buffer (flow/eco_split.tcl), repaired setup and hold to a
5 ps margin, and routed the block again; round 3 mended the one hold miss
that the reroute left (-1.5 ps) by a threshold swap of the same footprint,
which touches no wire (flow/eco_swap.tcl). The final database has 0 router
markers, no slew, capacitance or fanout miss, setup +5.6 ps, hold +4.2 ps,
and SLVT at 15.8% of 63,156 cells. `make signoff-reva SIGNOFF_JOBS=2
SIGNOFF_FLAGS=--record` on commit `d9b0998` printed **SIGNOFF PASS talus:
29 passed; not applicable: frozen, antenna, levels, faults, record** after
1 h 28 min (runs/run17.rst, 5). Of the own checks, `scan_shift`,
`reset_xcheck` and `check_targets` passed and `check_clocks` failed.

Rev B: the rev B I/O ECO (eco/revb.tcl, eco/revb_final.tcl; record in
runs/revb17.rst) ran on run 17's final rev A database. It moved the 286
miss and refill pins from the north edge to the east edge, added 286 edge
buffers and 52 repeaters (338 cells added and none moved, against the
ceiling of 2,554), routed the block again with 0 markers, and swapped one
flop from LVT to SLVT to mend the one slew miss that the reroute left.
`make signoff-revb SIGNOFF_JOBS=2` on commit `c2f9a9e` passed 30 checks
and failed only `record`, since runs/signoff.csv had no rev B row yet;
run again on the same commit with `SIGNOFF_FLAGS=--record`, which wrote rev B's rows to runs/signoff.csv, it printed **SIGNOFF PASS talus_revb: 30 passed; not applicable: antenna, levels, faults, record** after 1 h 59 min (runs/revb17.rst, 4). Of the own checks on the rev B database, `scan_shift`,
`reset_xcheck`, `check_targets` (rev B pin edges and budgets) and
`check_frozen_macros` (24 macros and 342,937 supply shapes equal to rev A)
passed and `check_clocks` failed.

Both `make signoff-reva` and `make signoff-revb` therefore exit with an
error although `signoff` passes. The sign-off runs above used the build
folder of the runs.

Clean checkout: a clean clone with an empty build folder ran the flow to
both verdicts in three runs, each going on where the one before stopped,
since the whole flow takes longer than one working session here: `make
route` on commit `c2f9a9e` (run 18, runs/clean18.rst); `make eco` on the
same commit, stopped after its detailed route, and, brought forward to
commit `1df805f` with no flow input changed, `make signoff
SIGNOFF_JOBS=2` through rev A's verdict (run 19, runs/clean19.rst); then,
brought forward to commit `f1546b0`, again with no flow input changed,
`make signoff-revb SIGNOFF_JOBS=2` (run 20, runs/clean20.rst). Every
database of both revisions, the netlists and the committed views of both
came out equal byte for byte to those from which the sign-off runs above
went (the GDS and SPEF files but for their dates). Rev A's `signoff run`
there printed **SIGNOFF PASS talus: 29 passed; not applicable: lock,
frozen, antenna, levels, faults** after 1 h 46 min, and rev B's **SIGNOFF
PASS talus_revb: 30 passed; not applicable: lock, antenna, levels,
faults** after 1 h 29 min; `lock` does not apply in a clone without the
locked limits outside it, and `record` passed in both against
runs/signoff.csv. The own checks gave the same results as above
(`check_clocks` fails in both revisions, the others pass). The three
runs took about 11 h 20 min together.

On a new machine, `make detail` from an empty build folder on commit
`db1dd20` rebuilt the netlist and every database up to detailed routing
equal byte for byte to run 16's, in 2 h 9 min (run 21, runs/run21.rst);
the later stages were not run there.

Run 22 (runs/run22.rst) probed the ECO's route of the touched nets on run
21's routed database, in copies of the flow (four routes, two of them
stopped by hand); the flow and its databases are unchanged.

Open:
- Port-register spread (`check_clocks`): rev A 39.3 ps slow and 34.1 ps
  fast, rev B 38.4 and 33.6 ps, against 30 ps, after three attempts; the
  cause is the wire-dominated trunks to the north-east refill registers
  (runs/closure.rst, 2.5). The sign-off's own clocks check passes.
- The ECO stages, rev B's too, route every signal wire again along the
  kept guides. The route of the touched nets alone stopped with DRT-1231
  on untouched scan pins in run 15, and in run 16 also in a session of its
  own from a clean database, on a flop far from every change
  (runs/run16.rst, 5). Run 21 traced the cause to the router reading its
  own routed database in a new session, not to the ECO's edits: with
  nothing changed, its first pass stops on the same pin, and its checker
  finds 956 markers on wires that the route stage left with 0; pin access
  is the same in every session (runs/run21.rst, 2). Taking up also the
  97 nets whose stored wires end with zero extension on a gcell line, a
  copy of the ECO stage routed the touched nets to 0 markers without
  DRT-1231, but 1,336 other nets came out with other stored wires, and
  the route took as long as the full reroute (1 h 18 min). Run 22 found
  912 of the 956 read-back markers on the edges of the router's worker
  boxes; taking up the 329 nets that they name as well changed nothing:
  1,252 untouched nets were wired otherwise, each within 8 um of a routed
  net, since the router rips up the neighbours of new wires and has no
  option that keeps them. With every other net's wire rewritten as
  FIXED, which the router leaves alone, and the 97 nets taken up, the
  route fell from 1,175 markers to 55 in two passes without DRT-1231 and
  kept all but 2 of the 66,504 untouched nets as they were, but 12
  markers stayed, each between a new cell's net and a FIXED wire on M2
  (runs/run22.rst, 4); taking up the nets that they name and routing
  again was not tried. The flow keeps the full reroute.
- The rev B budgets do not bind in `signoff` (tool row in signoff/pending,
  tried six times with signoff 1.6d, the last at 13:51 UTC on
  2026-12-25);
  `check_targets` holds the SDC to them in its place, and the slack check
  times the SDC, which carries them.
- The clean-checkout build of both revisions ran as three runs of one
  clone (runs 18 to 20), not as one uninterrupted `make signoff` from an
  empty build folder, which would take about 11 h here, longer than one
  working session.
- RTL fault found by the bench below about 267 MHz core clock (invalidate
  handshake after a fabric reset), listed in signoff/pending.
- Mutant 21 (`talus_line_scan.sv:19`, a count bit that is always 0)
  survives and cannot be told apart by any test.
- flow/eco_probe.tcl and flow/eco_route.tcl each hold the same 8-line
  parse of DRT-1231 pins: the shared procedure was taken back so that the
  ECO stage's inputs stay those that made run 16's and 17's ECO database.
  eco/revb_final.tcl repeats the same 7-line shape for its hold and slew
  swaps.

## Targets

The table gives each target of the specification and what was measured.
Rev A figures that name run 17 come from its sign-off run on commit
`d9b0998` (SIGNOFF PASS), its final stage or its own checks
(runs/run17.rst); the others are run 15's, from its sign-off run on commit
`92d4d6f` (database of commit `68c24a2`). Rev B figures come from the
sign-off of the rev B ECO on run 17 (commit `c2f9a9e`), its ECO stage or
its own checks (runs/revb17.rst).

| Target | Limit | Rev A (run 17) | Rev B (rev B ECO on run 17) |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) | setup +5.6 ps; the slack check passes, both modes and every corner | setup +0.9 ps; the slack check passes |
| Hold | no violation | +4.2 ps at FF | +3.8 ps at FF |
| Port budgets | rev A: limits file; rev B: bundle 590 ps, redirect 640 ps, miss and refill 590 ps | met (slack check) | met (slack check on the SDC, which holds the rev B budgets; `check_targets`) |
| Throughput on hits | 1 bundle per cycle | 1.000 (13.6 Gops/s), also 1.000 on two-line and padding streams | 1.000 (sign-off bench, same RTL) |
| Redirect to first bundle | at most 6 cycles | 6 | 6 |
| Cells | about 49,000 (ceiling 98,000) | 51,194 after synthesis, 63,156 placed cells without fill and taps | 63,494 placed cells |
| ECO cells | rev B: at most 2,554 added or moved (4% of rev A) | \- | 338 added, 0 moved (sign-off goal) |
| Starting utilization | 48% | 47.9% | 47.9% (`check_targets`) |
| Aspect | 1.6:1, taller than wide | 1.600 | 1.600 |
| Outline | die area at most 70,582 um2 | 70,581 um2 | 70,581 um2 (frozen) |
| Frozen clock tree, logic, macros, grid | rev B: unchanged from rev A | \- | sign-off frozen and equiv pass; `check_frozen_macros` passes |
| SLVT share | at most 35% of cells | 15.8% of 63,156 cells | 15.7% of 63,494 cells |
| Coverage | 90% lines and branches | 440 of 440 lines, 223 of 223 branches | same RTL; the coverage check passes |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | the mutants check passes (survivor 21 as in rev A) |
| Port-register spread | 30 ps of the mean | 39.3 ps slow, 34.1 ps fast (`check_clocks`, fails); the sign-off's clocks check passes | 38.4 ps slow, 33.6 ps fast (`check_clocks`, fails); the sign-off's clocks check passes |
| Clock insertion | about 440 ps (plan, corrected) | 392.9 ps SS, 306.1 ps TT, 256.9 ps FF mean (views stage) | 393.1, 306.3, 257.1 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss, every corner and mode | no miss (after one threshold swap) |
| Global-route overflow | none | 0 (run 16, same database up to the ECO stage) | not reported: the ECO's incremental global route runs with congestion allowed and wrote no congestion report; its detailed route ended with 0 markers |
| Router markers | none | 0; the routing check passes | 0; the routing check passes |
| Static IR drop | 3% per rail | 1.54% (10.8 mV); the ir check passes | 1.54% (10.8 mV); the ir check passes |
| DRC, LVS | no error | DRC passes (the kit's deck, 150 of 748 windows); the kit has no LVS deck, and the sign-off's metal trace passes | the same checks pass |
| Power | no limit given; for IR drop 3.0 mW per 64x256 and 0.3 mW per 64x21 macro | 145.0 mW (sign-off figure, TT) | 145.6 mW |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only SIGNOFF PASS counts as signed off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `rumur`
for `make model`. `.ci/run` installs the Debian packages that it uses.

## Test

CI runs `bash .ci/run`, which runs the test command:

    make ci

It runs `signoff run signoff/talus.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement (`make flow-ci`), then
`signoff run --early` on the placed database and the floorplan check
(`scripts/check_floorplan.tcl`), and prints a line of passed and failed
steps. On a clean clone of commit `8052f7c`, with an empty HOME, it printed
"4 passed, 0 failed" after 12 min 11 s on this 15-core machine (a new one
since the runs before run 21), with the machine to itself.

## Build

| Target | Result |
|---|---|
| `make sim` | all bench runs on the RTL |
| `make model` | Murphi models (outside CI) |
| `make synth` ... `make place` | `build/talus/1_synth.v` to `5_place.odb` |
| `make stitch cts route detail eco eco-slew eco-hold final` | scan chains, clock trees, global and detailed routing, the ECO stage, ECO round 2 (slew on the new wires), ECO round 3 (hold by threshold swaps), final views |
| `make views`, `make revb`, `make views-revb` | hand-off views of rev A, the rev B ECO (`build/talus_revb/`), its views |
| `make gds` | `build/talus/final.gds` |
| `make signoff` | every stage to GDS, `signoff run` and the own checks for rev A (`make signoff-reva`), then the same for rev B (`make signoff-revb`, own checks `make own-checks-revb`) |

Each stage saves its database and reruns only when the content of its inputs
changes. `FLOW_THREADS` (8) is fixed so that runs repeat exactly: from an
empty build folder, a clean clone of commit `c2f9a9e` rebuilt the netlist
and the databases up to global routing equal byte for byte to those of
run 16. On this 15-core, 48 GB machine, synthesis to global routing took
32 min there; in run 16 detailed routing took 1 h 19 min at 12 threads
(peak 35.1 GB) and the ECO stage, which routes the block again, 1 h 26 min
(peak 38.0 GB). ECO round 2 routes it once more (1 h 29 min in run 17,
peak 37.7 GB); ECO round 3 and the final stage take 2 min each, so rev A
takes about 4 h 50 min to GDS. The rev B ECO (`make revb`) takes 1 h 24 min
(1 h 17 min of it the detailed route, peak 36.4 GB), and its views 4 min.
The full `signoff run` took 1 h 28 min for rev A and 1 h 59 min for rev B,
each at `-j 2` with the machine to itself and a 40 GB swap file added: on
run 16 it was killed for memory at `-j 6` and `-j 3` without swap, when
`signoff` itself had grown to 19 to 26 GB beside the `rtl` check's Yosys
processes of up to 17 GB each. The router and the sign-off run need the
machine to themselves, so `make signoff` from an empty build folder takes
about 9 h 30 min. In the clean clone of runs 18 to 20 the routers ran
slower on the same thread count (detailed routing 1 h 36 min, the ECO
stage 1 h 58 min, ECO round 2 1 h 48 min, the rev B ECO's first stage
1 h 45 min); rev A's `signoff run` took 1 h 46 min and rev B's 1 h 29 min,
and both revisions together took about 11 h 20 min there.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | behavioural models of the two SRAM macros, Murphi models |
| tb/ | testbench, reference model, L2 model, AHB master |
| flow/ | constraints by mode, one Tcl script per flow stage, pin order files |
| signoff/ | sign-off configuration, locked limits, pending list |
| scripts/ | the project's own checks; route_probe/ holds the probes of runs 21 and 22 into the ECO's route |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table and run records |
