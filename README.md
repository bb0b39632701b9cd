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

Release 1.0 is **not reached**. Rev A is signed off by `signoff`; rev B is
not.

Rev A: run 17 (record in runs/run17.rst) is run 16's database through the
ECO stage (flow of commit `cfdb4e1`) carried on by ECO round 2 and the new
ECO round 3. Round 2 cut the one net whose far loads missed the slew limit
half way with a buffer (flow/eco_split.tcl), repaired setup and hold to a
5 ps margin, and routed the block again; round 3 mended the one hold miss
that the reroute left (-1.5 ps) by a threshold swap of the same footprint,
which touches no wire (flow/eco_swap.tcl). The final database has 0 router
markers, no slew, capacitance or fanout miss, setup +5.6 ps, hold +4.2 ps,
and SLVT at 15.8% of 63,156 cells.

`make signoff-reva SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record` on commit
`d9b0998` printed **SIGNOFF PASS talus: 29 passed; not applicable: frozen,
antenna, levels, faults, record** after 1 h 28 min (runs/run17.rst, 5; its
figures are in runs/signoff.csv). Of the own checks run after it,
`scan_shift`, `reset_xcheck` and `check_targets` passed and `check_clocks`
failed (a pending row, below), so the make target itself exits with an
error. The sign-off ran on the build folder of the run, not from a clean
checkout.

Open:
- Port-register spread (`check_clocks`): 39.3 ps slow and 34.1 ps fast in
  run 17 against 30 ps after three attempts; the cause is the
  wire-dominated trunks to the north-east refill registers
  (runs/closure.rst, 2.5). The sign-off's own clocks check passes.
- The ECO stages route every signal wire again along the kept guides. The
  route of the touched nets alone stopped with DRT-1231 on untouched scan
  pins in run 15, and in run 16 also in a session of its own from a clean
  database, on a flop far from every change (runs/run16.rst, 5).
- Rev B: the ECO scripts, its sign-off configuration and views exist
  (eco/, signoff/talus_revb.toml), and the rev B ECO now ends with the
  threshold-swap hold repair. It had not been run on the signed-off rev A
  database when this README was written, so there is no rev B database or
  verdict. The rev B budgets do not bind in `signoff` (tool row in
  signoff/pending, tried again with signoff 1.6d in this run's session);
  `check_targets` holds them in its place. views/revb is still the
  unrouted trial of run 14.
- A clean-checkout `make signoff` of both revisions has not been run.
- RTL fault found by the bench below about 267 MHz core clock (invalidate
  handshake after a fabric reset), listed in signoff/pending.
- Mutant 21 (`talus_line_scan.sv:19`, a count bit that is always 0)
  survives and cannot be told apart by any test.
- flow/eco_probe.tcl and flow/eco_route.tcl each hold the same 8-line
  parse of DRT-1231 pins: the shared procedure was taken back so that the
  ECO stage's inputs stay those that made run 16's and 17's ECO database.

## Targets

The table gives each target of the specification and what was measured on
rev A. Rows that name run 17 come from its sign-off run on commit `d9b0998`
(SIGNOFF PASS), its final stage or its own checks (runs/run17.rst); the
others are run 15's, from its sign-off run on commit `92d4d6f` (database of
commit `68c24a2`). Rev B has no measured figures yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) | setup +5.6 ps; the slack check passes, both modes and every corner | run 17, sign-off |
| Hold | no violation | +4.2 ps at FF | run 17, sign-off |
| Throughput on hits | 1 bundle per cycle | 1.000 (13.6 Gops/s), also 1.000 on two-line and padding streams | run 17, sign-off bench |
| Redirect to first bundle | at most 6 cycles | 6 | run 17, sign-off bench |
| Cells | about 49,000 (ceiling 98,000) | 51,194 after synthesis, 63,156 placed cells without fill and taps | run 17, sign-off and `check_targets` |
| Starting utilization | 48% | 47.9% | run 17, `check_targets` |
| Aspect | 1.6:1, taller than wide | 1.600 | run 17, `check_targets` |
| Outline | die area at most 70,582 um2 | 70,581 um2 | run 17, sign-off goals |
| SLVT share | at most 35% of cells | 15.8% of 63,156 cells | run 17, `check_targets` |
| Coverage | 90% lines and branches | 440 of 440 lines, 223 of 223 branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | signoff mutants |
| Port-register spread | 30 ps of the mean | 39.3 ps slow, 34.1 ps fast (`check_clocks`, fails); the sign-off's clocks check passes | run 17 |
| Clock insertion | about 440 ps (plan, corrected) | 392.9 ps SS, 306.1 ps TT, 256.9 ps FF mean (views stage) | run 17 |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss, every corner and mode | run 17, sign-off electrical |
| Global-route overflow | none | 0 | run 16 (same database up to the ECO stage) |
| Router markers | none | 0; the routing check passes | run 17, sign-off |
| Static IR drop | 3% per rail | passes | run 17, sign-off ir |
| DRC, LVS | no error | DRC passes (the kit's deck, 150 of 748 windows); the kit has no LVS deck, and the sign-off's metal trace passes | run 17, sign-off |
| Power | no limit given; for IR drop 3.0 mW per 64x256 and 0.3 mW per 64x21 macro | 145.0 mW (sign-off figure, TT) | run 17, sign-off |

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
steps. On a clean clone of commit `8d52f83`, with an empty HOME, it printed
"4 passed, 0 failed" after 16 minutes on this 15-core machine, beside a
detailed route of the rev B ECO.

## Build

| Target | Result |
|---|---|
| `make sim` | all bench runs on the RTL |
| `make model` | Murphi models (outside CI) |
| `make synth` ... `make place` | `build/talus/1_synth.v` to `5_place.odb` |
| `make stitch cts route detail eco eco-slew eco-hold final` | scan chains, clock trees, global and detailed routing, the ECO stage, ECO round 2 (slew on the new wires), ECO round 3 (hold by threshold swaps), final views |
| `make views`, `make revb` | hand-off views of rev A, the rev B ECO |
| `make gds` | `build/talus/final.gds` |
| `make signoff` | every stage to GDS, `signoff run`, and the own checks (`make own-checks`) |

Each stage saves its database and reruns only when the content of its inputs
changes. `FLOW_THREADS` (8) is fixed so that runs repeat exactly. On this
15-core, 48 GB machine synthesis to GDS took 3 h 15 min in run 16, from an
empty build folder: detailed routing 1 h 19 min at 12 threads (peak
35.1 GB) and the ECO stage, which routes the block again, 1 h 26 min
(peak 38.0 GB). ECO round 2 routes it once more (1 h 29 min in run 17, peak
37.7 GB); ECO round 3 takes 2 min. The full `signoff run` of run 17 took
1 h 28 min at `-j 2` (`make signoff-reva SIGNOFF_JOBS=2`) with the machine
to itself and a 40 GB swap file added: on run 16 it was killed for memory
at `-j 6` and `-j 3` without swap, when `signoff` itself had grown to
19 to 26 GB beside the `rtl` check's Yosys processes of up to 17 GB each.
The router and the sign-off run need the machine to themselves.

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
