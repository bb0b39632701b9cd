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

<img src="runs/placement_run12.png" width="180" alt="Placed talus block">

*Placed block (run 12 of runs/runs.rst): four data-macro columns with their
tag macros at the channel heads and the way-select chains in the channels,
logic in the south.*

## Status

The block is **not signed off**. The RTL is frozen and the outline is fixed.
The first full pass (run 10, made with the scripts of commit `20c3853` and
routed without repair at global route by commit `ca07c1b`) has run from
synthesis of the frozen RTL through the clock trees, global routing and two
passes of detailed routing, which was then stopped. No routed database, GDS or
full `signoff run` exists yet. The figures below come from run 10 unless a row
names another run (runs/runs.rst, runs/full_pass.rst).

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/integration.rst), the
  plan review table with its later findings and the second review's six cases
  (doc/design_review.rst, rows 17 to 22), and the Murphi protocol models
  (`make model`, no error found).
- RTL freeze: the last changes were line credit in the fetch control (one
  bundle per cycle on every hit stream, including two lines per bundle) and a
  parity count clear on a fabric reset. The outline is fixed in
  `flow/floorplan.tcl` at 206.496 x 330.480 um of core (1.6:1), which is
  48.0% starting utilization for run 10's netlist and 47.9% for run 12's.
- Testbench: 12 runs pass on the RTL; coverage (99.3% of lines, 98.2% of
  branches), mutants (29 of 30, 20 of 20 in control logic) and the early
  constraint checks pass in CI.
- Scan: 16 chains stitched by location (15 on `clk`, 1 on `hclk`).
- The flow through global routing on the frozen netlist, with no overflow.

Open:
- Detailed routing, fill, extraction, GDS and the full `signoff run`.
  Run 10's detailed route went from 48,806 markers to 15,298 in two passes
  (45 minutes a pass at 8 threads, 38.6 GB) and was stopped. Its Rect Only
  markers on M2, M4 and M5 did not converge and need a look first. The router
  and the sign-off's RTL comparison (two 17 GB processes) must each run
  alone on this 48 GB machine. signoff/pending is empty, because no full
  run has judged a layout. A scratch run of the sign-off's logic and layout
  checks on an unrouted database showed the crossing entries' register names
  and two constant outputs to be listed, both mended in signoff/talus.toml.
- The project's checks that need the final netlist or a routed database,
  the scan shift simulation on `final.v` and `scripts/check_clocks.tcl`, have
  not run. `scripts/check_targets.tcl` passes on the clock tree database of
  run 10, and the four-state reset simulation passes on the frozen RTL.
- Timing. Run 10 is a first pass without closure: -250.9 ps of setup after
  the clock tree and -803.9 ps setup, -304.5 ps hold at global route before
  repair. The cause was the placement of the frozen netlist (-183.3 ps):
  way-select gates pushed into the east strip and the corners, and a chain
  that synthesis had gathered out of its column order. Two flow fixes after
  run 10 bring placement to +10.0 ps with TNS 0 (run 12, commit `8f779f7`);
  the clock tree, routing and sign-off have not run on them yet.
- Port-register spread after the tree: -13.9 / +47.7 ps (slow) and
  -3.9 / +58.4 ps (fast) around the mean, against the plan's 30 ps. Clock
  insertion is 410 ps at the slow corner, against about 300 ps planned.
- The uncovered victim branches for a parity error in way 1, 2 or 3
  (`talus_miss_ctrl.sv`, lines 154 to 156) need a per-entry parity injection
  in the tag macro model, and the AHB branch at `talus_ahb_slave.sv:130` is
  unreachable at the specified clock ratio.
- Verilator builds the bench's image generator differently from one build to
  another, so exact bundle counts of a run differ between builds while every
  rate figure agrees. Each run stays self-consistent, because the L2 model and
  the reference model read the same image. The cause is not found.
- The rev B I/O ECO.
- `talus` is the only hardened level, so there is no flat hierarchy timing
  to run.

## Targets

The table gives each target of the specification and what was measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) | +10.0 ps at placement (ideal clocks, slow corner); run 10 before the fixes: -183.3 ps at placement, -250.9 ps after the tree | run 12, run 10 |
| Throughput on hits | 1 bundle per cycle | 1.000 (13.6 Gops/s), also 1.000 on two-line and padding streams | `test=workload`, signoff bench |
| Redirect to first bundle | at most 6 cycles | 6 | `test=workload`, signoff bench |
| Cells | about 49,000 (ceiling 98,000) | 51,218 after synthesis, 54,897 placed | run 12 |
| Starting utilization | 48% | 48.0% | run 10 floorplan |
| Aspect | 1.6:1, taller than wide | 330.480 / 206.496 = 1.60 | run 10 floorplan |
| SLVT share | at most 35% of cells | 16.9% at placement | run 12 |
| Coverage | 90% lines and branches | 99.3% lines, 98.2% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | signoff mutants |
| Port budgets, uncertainty, derates | as locked | early checks pass | signoff --early on run 12 |
| Hold, fast corner | no violation | +5.0 ps after the tree, -304.5 ps at global route | run 10 |
| Port-register spread | 30 ps of the mean | -13.9 / +47.7 ps slow, -3.9 / +58.4 ps fast, after the tree | run 10 |
| Global-route overflow | none | 0 on M2 to M7 | runs 10 and 12 |
| Static IR drop | 3% per rail | not yet judged on a routed database | open |
| DRC, LVS | no error | not yet judged on a routed database | open |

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
steps. On a clean clone of commit `a4c9047` it printed "4 passed, 0 failed"
after 18 minutes on this 15-core machine.

## Build

| Target | Result |
|---|---|
| `make sim` | all bench runs on the RTL |
| `make model` | Murphi models (outside CI) |
| `make synth` ... `make place` | `build/talus/1_synth.v` to `5_place.odb` |
| `make stitch cts route final` | scan chains, clock trees, routing, views |
| `make gds` | `build/talus/final.gds` |
| `make signoff` | every stage to GDS, `signoff run`, and the own checks |

Each stage saves its database and reruns only when the content of its inputs
changes. `FLOW_THREADS` (8) is fixed so that runs repeat exactly.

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
