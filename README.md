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

<img src="runs/layout.png" width="180" alt="Routed talus block">

*Routed block (run 14 of runs/runs.rst, picture written by flow/final.tcl), supply grid and fill hidden: four
data-macro columns with their tag macros at the channel heads, logic in the
south.*

## Status

The block is **not signed off**. The RTL is frozen and the outline is fixed.
Run 14 (flow scripts of commit `826bc03`, run records in runs/runs.rst and
runs/full_pass.rst) has gone from synthesis of the frozen RTL through scan,
clock trees, global and detailed routing, an ECO stage, fill and GDS, and the
full `signoff run` has judged it in both modes (`func`, `shift`) at the slow,
typical and fast corners. The figures below come from run 14 and sign-off
run D of that record unless a row names another run.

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
- Scan: 16 chains stitched by location (15 on `clk`, 1 on `hclk`); the own
  scan shift simulation flushes all 16 chains of `final.v`.
- The flow to GDS: global route without overflow, detailed route with 4
  router markers left, setup +3.9 ps after the ECO stage (extracted, slow).
- The full sign-off run (run D of runs/full_pass.rst, section 8): `SIGNOFF
  FAIL`, 25 checks passed, `routing`, `slack` and `electrical` failed, six not
  applicable. `drc`, `lvs`, `rtl`, `equiv`, `gatesim`, `crossings`, `power`,
  `ir`, `clocks`, `sdc` and `constrained` pass. signoff/pending was empty when
  it started; its failing items are now listed there. A run of `slack` and
  `electrical` alone with that list reads OPEN for both (every failing item
  is listed); the `routing` row has not been run against the list.
- The project's own checks on the final database (runs/checks.rst): scan
  shift, four-state reset and targets pass; `check_clocks` fails (below).

Open (each sign-off miss stands in signoff/pending with its figure):
- Slew: 459 to 492 pins over 0.32 ns in both modes, on the scan-enable net of
  the 415 clock-gate copies that the tree stage adds after the scan-enable
  tree is built; the tree stage's repair runs with scan_en held by case
  analysis. The fix is in the flow, and needs a run from the tree stage.
- Hold: -7.2 ps at the fast corner on 12 data-macro write inputs. The ECO
  stage swaps thresholds only; hold buffers need an ECO that routes.
- Shift mode: rst_n reaches refill_ready, miss_valid and bundle_valid through
  the reset bypass with no register between, and misses by 3.70 ns under the
  core-period bound and the 4 ns output budget. This needs an RTL change (the
  reset term of those outputs from a register), which the report gives as
  its reason.
- Routing: 4 M4 spacing markers between tag-macro nets and the top edge of
  the way-0 data macros, one a column.
- Port-register spread 32.8 ps (slow) and 43.7 ps (fast) against 30 ps, and
  clock insertion 424.5 ps (slow) against about 300 ps (`check_clocks`).
- An ECO with added cells: resizing and hold buffers with incremental
  rerouting gave 1.2 million router markers at 30% of the first pass and was
  stopped (runs/full_pass.rst, section 8).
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
| Core clock | 850 MHz (1.176 ns) | setup +3.9 ps extracted after the ECO (own extraction, slow); sign-off setup passes in both modes but for the shift-mode reset outputs | run 14, sign-off run D |
| Hold | no violation | -7.2 ps at the fast corner, 12 endpoints (data macro inputs) | sign-off run D |
| Throughput on hits | 1 bundle per cycle | 1.000 (13.6 Gops/s), also 1.000 on two-line and padding streams | `test=workload`, signoff bench |
| Redirect to first bundle | at most 6 cycles | 6 | `test=workload`, signoff bench |
| Cells | about 49,000 (ceiling 98,000) | 51,218 after synthesis, 63,843 in the final database | runs 12 and 14 |
| Starting utilization | 48% | 47.9% | run 14, `check_targets` |
| Aspect | 1.6:1, taller than wide | 330.480 / 206.496 = 1.60 | run 14, `check_targets` |
| SLVT share | at most 35% of cells | 16.1% | run 14, `check_targets` |
| Coverage | 90% lines and branches | 99.3% lines, 98.2% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | signoff mutants |
| Port-register spread | 30 ps of the mean | 32.8 ps slow, 43.7 ps fast (`check_clocks`); the sign-off's clocks check passes | run 14 |
| Clock insertion | about 300 ps | 424.5 ps slow, 272.4 ps fast (`check_clocks`) | run 14 |
| Slew | Liberty and SDC limits | 459 to 492 pins over 0.32 ns, on the scan-enable net of the clock-gate copies | sign-off run D |
| Global-route overflow | none | 0 on M2 to M7 | run 14 |
| Static IR drop | 3% per rail | passes | sign-off run D |
| DRC, LVS | no error | DRC passes (the kit's deck); the kit has no LVS deck, and the sign-off's metal trace passes; 4 router spacing markers | sign-off run D |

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
steps. On a clean clone of commit `a2b4dff`, with an empty HOME, it printed
"4 passed, 0 failed" after 19 minutes on this 15-core machine.

## Build

| Target | Result |
|---|---|
| `make sim` | all bench runs on the RTL |
| `make model` | Murphi models (outside CI) |
| `make synth` ... `make place` | `build/talus/1_synth.v` to `5_place.odb` |
| `make stitch cts route eco final` | scan chains, clock trees, routing, the ECO stage, views |
| `make gds` | `build/talus/final.gds` |
| `make signoff` | every stage to GDS, `signoff run`, and the own checks (`make own-checks`) |

Each stage saves its database and reruns only when the content of its inputs
changes. `FLOW_THREADS` (8) is fixed so that runs repeat exactly. On this
15-core, 48 GB machine synthesis to GDS takes about 3 h 15 min, of which
detailed routing is 2 h 15 min at a peak of 35.5 GB (run 14). The router and
the sign-off run need the machine to themselves: the sign-off's `rtl` check
runs two Yosys processes of about 17 GB each, and at `-j 8` beside its other
checks it was killed for memory; run D used `-j 6`.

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
