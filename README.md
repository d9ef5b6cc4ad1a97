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

Routed layout of the frozen database (run K4) with its M7 routes, without supply wires and
filler cells. The triangle store and combine cache sit on the west edge, the four depth
banks across the middle and each evaluator's three tile-queue macros on the north and
south edges.

## Status

Release 1.3 is declared on commit `2a68ec7`. It ships six signed-off databases: release
1.2's five unchanged (the frozen design, its ECO for the updated kit, the 1.2 GHz grade
and the marker ECOs of the ECO and of the grade) and the compact derivative. The
derivative is release 1.2's function at release 1.0's clocks (1.1 GHz), port budgets and
targets in a die of 171.18 x 143.10 um, 24,495.9 um2 against a ceiling of 24,500 um2
(`runs/compact.rst`). The marker ECOs and the derivative add a 4-bit reset generation to
every marker word, and need a depth unit that copies marker bits 49:46 into
returned-marker bits 41:38 (integration notes, "Hand-off views").

The clean-checkout run K11 built all six in 2 h 44 min. Release 1.2's five came out byte
for byte as run K10 built them, and every sign-off gave SIGNOFF PASS with every own check
passing, the derivative's with the release bars against the figures that its run D1S
recorded (K11D). On K11's build, H11 wrote and checked all six view sets. `make ci`
passes on a clean checkout of `1aed33f` in 14 min 36 s alone (CI15), and the later
commits change records and documents only. The runs of
every release and every CI run are recorded in `runs/` ("Releases"), and the run table
`runs/table.rst` lists all runs. No item stands open in `signoff/pending`.

## Targets

| target | limit | frozen | ECO | 1.2 GHz grade | marker, 1.1 GHz | marker, 1.2 GHz | compact |
|---|---|---|---|---|---|---|---|
| die area, um2 | at most 24,500 (compact) | 29,903.6 | 29,903.6 | 29,903.6 | 29,903.6 | 29,903.6 | 24,495.9 (171.18 x 143.10 um) |
| tile evaluations per cycle, sustained, 64-pixel triangles | at least 2.0 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 |
| stamps per cycle, peak | at least 2.0 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 |
| synthesized cells | at most 75,000 | 50,274 | 50,274 | 50,575 | 50,349 | 50,099 | 50,349 |
| setup slack, worst corner, 5% OCV, both modes | at least 0 | +20.9 ps | +16.5 ps | +21.0 ps | +16.5 ps | +21.1 ps | +24.0 ps |
| hold slack at FF and SS, both modes | at least 0 | +6.2 ps | +9.8 ps | +8.7 ps | +11.8 ps | +10.4 ps | +9.6 ps |
| SLVT share of routed cells | at most 35% | 8.5% | 8.5% | 10.1% | 8.5% | 10.1% | 7.1% |
| idle over full-load cell power | at most 15% | 7.4% | 7.3% | 7.4% | 7.4% | 7.5% | 7.3% |
| insertion delay core_clk / cfg_clk, ps | 350 / 420 | 232.4 / 232.7 | 239.2 / 238.6 | 237.9 / 251.2 | 240.2 / 236.6 | 237.6 / 248.8 | 237.6 / 242.6 |
| clock skew core_clk / cfg_clk, ps | at most 80 | 38.0 / 4.4 | 36.9 / 5.0 | 34.3 / 3.0 | 39.3 / 4.6 | 38.0 / 3.1 | 30.3 / 3.2 |
| static IR drop VDD / VSS | at most 3% | 1.45 / 1.43% | 1.49 / 1.48% | 1.76 / 1.37% | 1.49 / 1.48% | 1.76 / 1.37% | 2.20 / 1.87% |
| utilization at floorplan | 54% (compact: own band) | 53.7% | unchanged | 53.9% | unchanged | unchanged | 66.0% (70.1% routed; band 64 to 72%) |
| DRC markers, LVS | none, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 19 | 30 / 19 | 30 / 19 | 30 / 19 | 30 / 19 | 30 / 19 |
| line / branch coverage | 90% | 100 / 100% | 100 / 100% | 100 / 100% | 100 / 100% | 100 / 100% | 100 / 100% |
| scan shift, eight chains, bits wrong | none | 0 of 2,053 | 0 of 2,053 | 0 of 2,053 | 0 of 2,070 | 0 of 2,070 | 0 of 2,054 |
| control outputs unknown after reset | none | none | none | none | none | none | none |
| banned cells of the kit update | none | 0 | 0 | 0 | 0 | 0 | 0 |
| netlist equal to its reference | proved | n/a | proved | proved | proved | proved | proved |
| outline, pins, macros, cell places | no change | n/a | kept | own placement | kept | kept | own outline; ports, edges and pin order kept |

Figures are from runs K4 (frozen), K4E (ECO), K7G (grade), K8M and K10M (1.1 GHz marker),
K10N (1.2 GHz marker), and D1S and K11D (compact, `runs/compact.rst`). The released databases keep the frozen die of 189.00 x 158.22 um.
By the design's bench alone, as a release counts, 29 of 30 and 18 of 20 mutants are caught.
Each cell's run and details, and each netlist's reference, are in "Releases", "Targets in
detail".

## Known weaknesses

None of these is a failing check. Each is given in full in `runs/release.rst` ("Known
weaknesses in detail").

* Mutant 98 is equivalent, and the clock-gate mutants 9 and 106 (107 on the patched RTL)
  are caught only by the clock-gate testbench, which a release does not count.
* The rtl check leaves 272 to 274 of about 41,000 compare points to random runs.
* Release 1.1's three databases keep the two marker faults. In the marker-ECO databases
  and the derivative, a marker held across 16 core resets matches again, untested.
* Depth bank 1's clock arrives 28.5 ps after the register mean (K3).
* The repair rounds of the ECO, the grade and the derivative time in the layout tool's
  extraction, repair hold in functional mode only and count port budgets from the bare
  database (B1). In the sign-off's extraction 62 (grade) and 80 (derivative) register
  ends at FF lie under the flow's 12 ps margin, all meeting hold.
* The plain SDC files lose up to 41.7 ps of reconvergence credit on outputs, the models
  carry no reset bounds and no output derate, and no top was built on the views.
* The derivative's reserve bank arrangement is not scripted, and the spare-gate check does
  not judge the region beside the triangle store (10 gates).
* The kit comparison still extracts in OpenROAD.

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

`make signoff` builds the six databases from a clean checkout to GDS, checks that release
1.2's five come out byte for byte as before (`runs/release_1_2.md5`), and runs their whole
sign-offs one at a time, each beside its own checks, since two at once ran the machine out
of memory. `SIGNOFF_FLAGS`, `GRADE_SIGNOFF_FLAGS`, `MARKER_SIGNOFF_FLAGS`,
`MARKER_1200_SIGNOFF_FLAGS` and `COMPACT_SIGNOFF_FLAGS` pass `--record` or `--release` to
a level's sign-off. `make grade-TARGET`, `make marker-TARGET`, `make marker_1200-TARGET`
and `make compact-TARGET` run a target for one level, and `make handoff` writes and checks
the views of all six. The `check-*-bad`
targets run a check on an input it must reject.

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
