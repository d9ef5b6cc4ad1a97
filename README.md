# Orache-RAST

Orache-RAST is the hierarchical-Z recursive tile rasterizer of one of the eight raster
engines of a GPU. It takes set-up triangles, walks each one from a root tile down to 2x2
quads with two tile evaluators, and sends a stamp for every quad that may be covered and
visible in its own eighth of a 3840x2160 target. Quadrants outside an edge, the viewport or
the engine's blocks, or behind the 16-bit hierarchical-Z value of their 16x16 block, are
dropped on the way down, and a direct-mapped combine cache folds the depth unit's reports
into those values. The block is SystemVerilog, implemented flat on ASAP7 with 12 SRAM
macros at 1.1 GHz and, as a faster grade in the kit's late update, at 1.2 GHz, and as a
derivative in an outline 18% smaller.

![routed layout](runs/layout.png)

Routed layout of the frozen database (run L1) with its M7 routes, without supply wires and
filler cells. The triangle store and combine cache sit on the west edge, the four depth
banks across the middle and each evaluator's three tile-queue macros on the north and
south edges.

## Status

Release 1.4 is declared on commit `448a537`. It ships six signed-off databases,
each rebuilt from RTL in which a CLEAR writes the CLEAR_VALUE of its own command and no
ready or valid output is high after the edge at which its domain's reset takes effect
(`runs/rtl_repair.rst`): the frozen design, its ECO for the updated kit, the 1.2 GHz
grade, the marker ECOs of the ECO and of the grade, and the compact derivative. The
derivative is the marker ECO's function at 1.1 GHz in a die of 171.18 x 143.10 um,
24,495.9 um2 against a ceiling of 24,500 um2 (`runs/compact.rst`). The marker ECOs and
the derivative add a 4-bit reset generation to every marker word, and need a depth unit
that copies marker bits 49:46 into returned-marker bits 41:38 (integration notes,
"Hand-off views").

Run L1 built the six on the working build from the flow files of `47ad02f`, and each
whole sign-off gave SIGNOFF PASS with `--record`. Every own check passed on every
database, the derivative's in a second run once a bad input of the reset check was mended.
A clean checkout of `47ad02f` (run K12) built all twelve DEFs and netlists byte for byte
as L1 did (`runs/release_1_4.md5`, which `make signoff` now checks). On K12's build, H12
wrote all six view sets and passed 12 of 12 SDC read-backs, but the model check passes on
three sets only (below). `make ci` passed on a clean checkout of `448a537` in 9 min 56 s
alone (CI17). Release 1.3's
databases and their checksums (`runs/release_1_2.md5`) are checked by `make signoff` at
`2a68ec7` and no longer by the current tree. Every release and CI run
is recorded in `runs/` ("Releases"), and `runs/table.rst` lists all runs. No item stands
open in `signoff/pending`.

Since the release, the bench has two more tests for a fault that had passed every run, a
VIEWPORT_X write that kept only 11 bits of VX0 (`runs/bench_gaps.rst`). The register run
now reads back every bit of each configuration register, set alone and cleared alone.
The new `viewport_far` test places viewports whose first column, and in four rounds also
first row, is 2,048 or more. On an emulation of that fault the two runs fail with 35 and
437 errors (run W1), and both pass on the design. Sign-off's lock, design, bench,
coverage and mutant checks pass with the new bench on `2decd58` for the frozen design,
the grade, both marker ECOs and the derivative (W1S). The catch rates are unchanged, and
the layouts and their sign-offs are L1's. `make ci` passes on a clean checkout of `1710b1f` in 8 min 30 s
alone (CI19), and the later commits change records only.

## Targets

| target | limit | frozen | ECO | 1.2 GHz grade | marker, 1.1 GHz | marker, 1.2 GHz | compact |
|---|---|---|---|---|---|---|---|
| die area, um2 | at most 24,500 (compact) | 29,903.6 | 29,903.6 | 29,903.6 | 29,903.6 | 29,903.6 | 24,495.9 (171.18 x 143.10 um) |
| tile evaluations per cycle, sustained, 64-pixel triangles | at least 2.0 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 |
| stamps per cycle, peak | at least 2.0 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 |
| synthesized cells | at most 75,000 | 50,725 | 50,725 | 49,861 | 51,606 | 49,399 | 51,606 |
| setup slack, worst corner, 5% OCV, both modes | at least 0 | +19.3 ps | +15.5 ps | +21.9 ps | +9.2 ps | +15.9 ps | +28.1 ps |
| hold slack at FF and SS, both modes | at least 0 | +5.9 ps | +9.6 ps | +5.9 ps | +12.0 ps | +6.9 ps | +6.4 ps |
| SLVT share of routed cells | at most 35% | 7.2% | 7.2% | 12.9% | 7.2% | 12.9% | 8.1% |
| idle over full-load cell power | at most 15% | 7.3% | 7.3% | 6.8% | 7.4% | 6.9% | 7.5% |
| insertion delay of the latest sink, core_clk / cfg_clk, ps | 350 / 420 | 262.8 / 238.0 | 272.3 / 242.7 | 269.5 / 253.5 | 271.8 / 242.4 | 272.0 / 251.5 | 265.3 / 242.0 |
| clock skew core_clk / cfg_clk, ps | at most 80 | 38.5 / 2.9 | 41.4 / 2.9 | 39.3 / 2.6 | 40.5 / 2.9 | 40.8 / 2.4 | 36.3 / 2.7 |
| static IR drop VDD / VSS | at most 3% | 1.71 / 1.27% | 1.71 / 1.28% | 2.19 / 1.59% | 1.71 / 1.28% | 2.19 / 1.59% | 1.77 / 1.78% |
| utilization at floorplan | 54% (compact: own band) | 53.8% | unchanged | 53.8% | unchanged | unchanged | 66.4% (70.8% routed; band 64 to 72%) |
| DRC markers, LVS | none, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 20 | 30 / 20 | 30 / 20 | 30 / 20 | 30 / 20 | 30 / 20 |
| line / branch coverage | 90% | 100 / 100% | 100 / 100% | 100 / 100% | 100 / 100% | 100 / 100% | 100 / 100% |
| scan shift, eight chains, bits wrong | none | 0 of 2,053 | 0 of 2,053 | 0 of 2,053 | 0 of 2,054 | 0 of 2,078 | 0 of 2,054 |
| control outputs unknown after reset | none | none | none | none | none | none | none |
| banned cells of the kit update | none | 0 | 0 | 0 | 0 | 0 | 0 |
| netlist equal to its reference | proved | n/a | proved | proved | proved | proved | proved |
| outline, pins, macros, cell places | no change | n/a | kept | own placement | kept | kept | own outline; ports, edges and pin order kept |

Figures are from run L1: L1 (frozen), L1E (ECO), L1G (grade), L1M (1.1 GHz marker), L1N
(1.2 GHz marker) and L1D (compact). The released databases keep the frozen die of 189.00 x
158.22 um. By the design's bench alone, as a release counts, 29 of 30 and 19 of 20
mutants are caught. Each cell's run and details, and each netlist's reference, are in
"Releases", "Targets in detail".

## Known weaknesses

One own check fails; the rest are not failing checks. Each is given in full in
`runs/release.rst` ("Known weaknesses in detail").

* The hand-off model check fails on the frozen, ECO and 1.1 GHz marker view sets (H12):
  the Liberty model's hold constraint at stamp0_ready is 4.5 ps above what the block's own
  worst path gives at the slow corner (2.9 typical, 2.3 fast), so `make handoff` fails.
  The model is pessimistic there, and the cause in the model writer was not found.
* Mutant 4 is equivalent, and the clock-gate mutants 9 and 109 are caught only by the
  clock-gate testbench, which a release does not count.
* The rtl check leaves 272 to 278 of about 41,000 compare points to random runs.
* The frozen, ECO and grade databases keep the two marker faults. In the marker-ECO
  databases and the derivative, a marker held across 16 core resets matches again,
  untested.
* The repair rounds of the ECO, the grade and the derivative time in the layout tool's
  extraction, repair hold in functional mode only and count port budgets from the bare
  database (B1). In the sign-off's extraction 281 (grade) and 224 (derivative)
  register ends at FF lie under the flow's 12 ps margin, all meeting hold.
* The plain SDC files lose up to 37.5 ps of setup slack on outputs against the sign-off's
  constraints (H12), the models carry no reset bounds and no output derate, and no top was
  built on the views.
* The derivative's reserve bank arrangement is not scripted, and the spare-gate check does
  not judge the region beside the triangle store.
* The kit comparison still extracts in OpenROAD.
* The simulator that sign-off runs the bench in (Verilator 5.046) drops a count made in
  nested loops of a class task and read only after them (`tests/cases/sim_lost_count.sv`).
  `make bench-life` compares every run's log with that pass off: all 12 runs of the
  design's bench and of the marker bench match (W1C). Sign-off's mutant runs are not
  compared this way.
* L1's sign-offs ran the bench before `viewport_far` and the register run's bit-by-bit
  reads were added. Only sign-off's bench, coverage and mutant checks have run with them
  (W1S).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on the
released RTL and the marker ECO's patched copy, the patched bench's fault tests on the
released RTL (which must fail), the address-map check, synthesis, placement with scan
stitching, the placed netlist's equivalence, the early sign-off and the floorplan check,
then the compact derivative's synthesis, placement, early sign-off and floorplan checks.
It ends with a count of passed and failed steps. CI leaves out the clock tree, routing,
the repair rounds and the whole sign-offs, which `make signoff` runs.

`make signoff` builds the six databases from a clean checkout to GDS, checks that they
come out byte for byte as run L1 built them (`runs/release_1_4.md5`), and runs their whole
sign-offs one at a time, each beside its own checks, since two at once ran the machine out
of memory. `SIGNOFF_FLAGS`, `GRADE_SIGNOFF_FLAGS`, `MARKER_SIGNOFF_FLAGS`,
`MARKER_1200_SIGNOFF_FLAGS` and `COMPACT_SIGNOFF_FLAGS` pass `--record` or `--release` to
a level's sign-off. `make grade-TARGET`, `make marker-TARGET`, `make marker_1200-TARGET`
and `make compact-TARGET` run a target for one level, and `make handoff` writes and checks
the views of all six. `make bench-life` builds the bench with and without the simulator's
dead-assignment pass and compares every run's log. The `check-*-bad` targets and
`make bench-life-bad` run a check on an input it must reject.

The project needs the installed sign-off command `signoff`, and only its SIGNOFF PASS
counts. The tools that run the other steps, and which step each runs, are described in
`tools/`. The ASAP7 kit comes from the flow installation (`$FLOW_HOME/platforms/asap7`),
and results go under `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `model/` | RTL and macro models, testbench, reference model |
| `constraints/` | SDC per mode and grade |
| `flow/` | layout, kit update, ECO and model-check scripts, level settings |
| `eco/marker/` | the marker ECO's patches and points |
| `signoff/` | sign-off configurations, limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures |
| `scripts/`, `tests/` | own checks and their test inputs |
| `tools/` | tool-specific make include, synthesis script, notes |
