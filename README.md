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

*Final database of run 16 (after ECO round 2), drawn by
scripts/floorplan_picture.py: data columns c0 to c3 with their tag banks at
the channel heads, cells coloured by unit (flow buffers grey), ports by pin
group. A gate takes the unit of the net it drives or of its neighbours. The
routed picture of run 16 is runs/layout.png.*

## Status

Release 1.0 is **not reached**, and neither revision is signed off.

Rev A: run 16 (record in runs/run16.rst) ran the flow of commit `cfdb4e1`
by `make final` from an empty build folder, synthesis included, and then
ECO round 2 of commit `5076916`. The final database has 0 router markers,
setup +8.3 ps and hold +0.2 ps on the final stage's extraction, and SLVT
at 15.8% of 63,131 cells. The tie-low net that run 15
left over the slew limit is gone (the placement stage now gives each tie
load a tie cell of its own). Three scan-enable pins of clock-gate copies
remain over the 0.32 ns slew limit, 336.0, 335.4 and 332.3 ps at SS after
round 2 (351.5 to 347.5 before): a BUFx16f repair buffer, already swapped
to SLVT, drives nine of them up to 165 um away after the ECO stage routed
the block again, and round 2's repair judged its new nets without wires.

Two full sign-off runs of run 16 were killed for memory with nothing else
running: at `-j 6` on the database before round 2, and at `-j 3` on the
final one (commit `5076916` with views/reva renewed), when `signoff`
itself held 19 GB beside the `rtl` check's Yosys processes. Neither gave a
verdict. Before it was killed, the second passed lock, rebuilt, size,
placement, structure, design, grid, crossings, lvs and equiv. The other
checks were then run with `--only` (a partial run, no verdict): slack
(39 of 39), rtl, bench, coverage, macros, power, parasitics and corners
passed, and so did clocks, routing, gatesim, mutants and drc (setup
+8.3 ps, hold +0.22 ps, 145.0 mW, recorded in runs/signoff.csv);
ir passed; `electrical` is open on the three pins alone; goals gave an
error only because the die area comes from a check that the partial run
left out (runs/run16.rst, 6).

Open:
- The three slew pins (own row in signoff/pending with cause and the next
  fix), and no sign-off verdict of run 16 (memory).
- Port-register spread (`check_clocks`): 40.3 ps slow and 32.7 ps fast in
  run 16 (35.4 and 46.3 ps in run 15) against 30 ps after three attempts;
  the cause is the wire-dominated trunks to the north-east refill
  registers (runs/closure.rst, 2.5).
- The ECO stages route every signal wire again along the kept guides. The
  route of the touched nets alone stopped with DRT-1231 on untouched scan
  pins in run 15, and in run 16 also in a session of its own from a clean
  database, on a flop far from every change (runs/run16.rst, 5).
- Rev B: the ECO scripts, its sign-off configuration and views exist
  (eco/, signoff/talus_revb.toml), but rev B has not been run on a
  closing rev A database, so there is no rev B database or verdict. The
  rev B budgets do not bind in `signoff` (tool row in signoff/pending,
  tried again with signoff 1.6d: ahead of the limits, after them and in
  the configuration itself, none binds); `check_targets` holds them in its
  place. views/revb is still the unrouted trial of run 14.
- A clean-checkout `make signoff` of both revisions has not been run.
- RTL fault found by the bench below about 267 MHz core clock (invalidate
  handshake after a fabric reset), listed in signoff/pending.
- Mutant 21 (`talus_line_scan.sv:19`, a count bit that is always 0)
  survives and cannot be told apart by any test.

## Targets

The table gives each target of the specification and what was measured on
rev A. Rows that name run 16 come from its final stage, its own checks
or its partial sign-off (runs/run16.rst); the others are run 15's, from
its sign-off run on commit `92d4d6f` (database of commit `68c24a2`). Rev B has
no measured figures yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) | setup +8.3 ps (final stage); the slack check passes, both modes and every corner | run 16, partial sign-off |
| Hold | no violation | +0.2 ps at FF (final stage); the slack check passes | run 16, partial sign-off |
| Throughput on hits | 1 bundle per cycle | 1.000 (13.6 Gops/s), also 1.000 on two-line and padding streams | signoff bench |
| Redirect to first bundle | at most 6 cycles | 6 | signoff bench |
| Cells | about 49,000 (ceiling 98,000) | 51,194 after synthesis, 63,279 placed cells without fill and taps | run 15, `check_targets` |
| Starting utilization | 48% | 47.9% | run 15, `check_targets` |
| Aspect | 1.6:1, taller than wide | 1.600 | run 15, `check_targets` |
| SLVT share | at most 35% of cells | 15.8% of 63,131 cells | run 16, `check_targets` |
| Coverage | 90% lines and branches | 440 of 440 lines, 223 of 223 branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | signoff mutants |
| Port-register spread | 30 ps of the mean | 40.3 ps slow, 32.7 ps fast (`check_clocks`); the sign-off's clocks check passed on run 15 | run 16 |
| Clock insertion | about 440 ps (plan, corrected) | 406.2 ps slow, 262.3 ps fast mean (`check_clocks`) | run 15 |
| Slew | Liberty and SDC limits | 3 pins over 0.32 ns (0.336 ns worst at SS), every corner and mode | run 16, partial sign-off |
| Global-route overflow | none | 0 | run 15 |
| Router markers | none | 0 (final stage) | run 16 |
| Static IR drop | 3% per rail | passes | run 15, sign-off |
| DRC, LVS | no error | DRC passes (the kit's deck); the kit has no LVS deck, and the sign-off's metal trace passes | run 15, sign-off |
| Power | no limit given; for IR drop 3.0 mW per 64x256 and 0.3 mW per 64x21 macro | 145.0 mW (sign-off figure, TT) | run 15, sign-off |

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
steps. On a clean clone of commit `9cddc7d`, with an empty HOME, it printed
"4 passed, 0 failed" after 15 minutes on this 15-core machine.

## Build

| Target | Result |
|---|---|
| `make sim` | all bench runs on the RTL |
| `make model` | Murphi models (outside CI) |
| `make synth` ... `make place` | `build/talus/1_synth.v` to `5_place.odb` |
| `make stitch cts route detail eco eco-slew final` | scan chains, clock trees, global and detailed routing, the ECO stage, ECO round 2 (slew on the new wires), final views |
| `make views`, `make revb` | hand-off views of rev A, the rev B ECO |
| `make gds` | `build/talus/final.gds` |
| `make signoff` | every stage to GDS, `signoff run`, and the own checks (`make own-checks`) |

Each stage saves its database and reruns only when the content of its inputs
changes. `FLOW_THREADS` (8) is fixed so that runs repeat exactly. On this
15-core, 48 GB machine synthesis to GDS took 3 h 15 min in run 16, from an
empty build folder: detailed routing 1 h 19 min at 12 threads (peak
35.1 GB) and the ECO stage, which routes the block again, 1 h 26 min
(peak 38.0 GB); ECO round 2 routes it once more. The full `signoff run`
took about 35 min at `-j 6` on run 15. On run 16 it was killed for memory
at `-j 6` with the machine to itself: the `rtl` check runs two Yosys
processes of about 17 GB each, and `signoff` itself had grown to 19 GB.
`make signoff` now runs it at `SIGNOFF_JOBS` (3) cores. The router and the
sign-off run need the machine to themselves.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | behavioural models of the two SRAM macros, Murphi models |
| tb/ | testbench, reference model, L2 model, AHB master |
| flow/ | constraints by mode, one Tcl script per flow stage, pin order files |
| signoff/ | sign-off configuration, locked limits, pending list |
| scripts/ | the project's own checks |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table and run records |
