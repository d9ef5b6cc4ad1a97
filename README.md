# Orache-RAST

Orache-RAST is the hierarchical-Z recursive tile rasterizer of one of the eight raster
engines of a GPU. It takes set-up triangles, walks each one from a root tile down to 2x2
quads with two tile evaluators, and sends a stamp for every quad that may be covered and
visible in its own eighth of a 3840x2160 target. Quadrants outside an edge, the viewport,
the engine's blocks or behind the 16-bit hierarchical-Z value of their 16x16 block are
dropped on the way down, and a direct-mapped combine cache folds the depth unit's reports
into those values. The block is SystemVerilog, implemented flat on ASAP7 with 12 SRAM
macros: at 1.1 GHz (release 1.0, with its late kit update) and, as a faster speed grade in
the updated kit, at 1.2 GHz. The marker ECO revises the two databases of the updated kit so
that every marker word carries a reset generation.

![routed layout](runs/layout.png)

Routed layout of the frozen database (run K4): the triangle store and the combine cache on
the west edge, the four depth banks across the middle, each evaluator's three tile-queue
macros on the north and south edges, and the M7 routes. Supply wires and filler cells are
not drawn.

## Status

**Release 1.2** is declared on commit `99da581`: release 1.1's three databases unchanged
and the two marker-ECO databases, all five **signed off**. Run K10,
`make signoff MARKER_SIGNOFF_FLAGS=--release MARKER_1200_SIGNOFF_FLAGS=--record` from a
clean checkout of `99da581`, built all five databases and gave SIGNOFF PASS on all five
configurations in 2 h 44 min: the frozen, ECO and grade configurations with the record
check against K7's figures (29, 30 and 30 checks), the 1.1 GHz marker ECO with the sign-off
command's release bars and the record check against K8M's row (K10M, 30 checks), and
the 1.2 GHz marker ECO with its row written (K10N, 29 checks). Every own check passed
on all five. `signoff run signoff/orache_rast_1200_marker.toml --release` on K10's build,
against the row K10N wrote, then gave SIGNOFF PASS (run R10N, 30 checks), and
`make handoff` on K10's build wrote all five view sets and passed their ten SDC read-backs
and five model checks (run H10). The 1.1 GHz level's release bars ran inside K10, after
the frozen, ECO and grade sign-offs had passed, and the 1.2 GHz level's after K10 had
ended. The commits after `99da581` change records and documents and add the row that K10N
wrote to `runs/signoff.csv` (`runs/release.rst`, "Release 1.2"). An earlier clean run of
the same commit, K9, passed the frozen, ECO and grade sign-offs and wrote the five view sets
(H9) before the machine was shut down in its 1.1 GHz marker sign-off.

The marker ECO adds a 4-bit reset generation to every marker word of release 1.0's ECO
database at 1.1 GHz and of the 1.2 GHz grade, so that a marker of an earlier core reset no
longer ends the engine's wait for the current one (`doc/specification.rst`, "Marker ECO";
`runs/marker_eco.rst`). Only the two marker-ECO view sets carry the fix, and they need a
depth unit that copies marker bits 49:46 into returned-marker bits 41:38
(`doc/integration.rst`, "Hand-off views"). The released RTL, bench and scripts are
unchanged; the change is a patch to a copy, and each ECO netlist is its base's routed
netlist with the change's cells added, proved equal to the patched RTL and its synthesis.
The patched bench's new tests fail on the released RTL (MR1) and pass on the patched one
(MB1). `runs/marker_eco.png` draws the cells that the ECO added to the 1.1 GHz database.

Release 1.1 (commit `3f93d96`, runs K7, R7 and H7 in `runs/release.rst`) is release 1.0's
two databases unchanged and the 1.2 GHz speed grade, whose routed layout is
`runs/layout_1200.png`.

Release 1.0 is the design that commit `66dc743` builds (runs K4, R4, R4E, H4 and K5 in
`runs/release.rst`): the frozen database for the installed kit and its late kit update's
ECO database for the updated kit. The kit update bans the xp33 cells and the SLVT clock
gates and raises wire capacitance by 12% on M1 to M7. The frozen outline is a die of
189.00 x 158.22 um (29,903.6 um2) and a core of 184.68 x 153.90 um (28,422.3 um2), drawn
at 53.7% (`doc/specification.rst`, "RTL freeze"). The ECO keeps outline, pins, pin order,
macros, logic and every frozen cell's place, and adds 120 hold buffers and upsizes 42
(`runs/eco.rst`).

The 1.2 GHz grade is the same RTL, macros, die and pins, synthesized at 0.833 ns in the
updated kit, placed and routed by the released flow and closed by two post-route repair
rounds that leave no end under the flow's margins in the flow's own extraction
(`runs/speed_grade.rst`, `doc/specification.rst`, "Speed grade 1.2 GHz"). Its worst paths
met without a change to the RTL, so the grade needs no patch of its own and CI runs the same design and bench
checks for both grades. `make ci` passes on clean checkouts of commit `348ce7d` (8 of 8 steps, 14 min 36 s beside
R7) and of `2f9dec3` (10 min 16 s alone), and with the marker ECO's steps on clean
checkouts of `ae28a0a` (10 of 10 steps, 19 min 26 s beside run K8), of `8111e61`
(10 of 10 steps, 15 min 59 s beside run K8N) and of `99da581`, the last commit that changes
a file that CI reads (10 of 10 steps, 14 min 28 s beside K10's grade sign-off), and again
on `9142fb6`, which declares release 1.2 (10 of 10 steps, 9 min 33 s alone).

| target | limit | frozen design | run | ECO at the updated kit | run | 1.2 GHz grade, updated kit | run | marker ECO, 1.1 GHz | run | marker ECO, 1.2 GHz | run |
|---|---|---|---|---|---|---|---|---|---|---|---|
| tile evaluations per cycle, sustained, 64-pixel triangles | at least 2.0 | 2.000 | bench `test=workload`, K4 | 2.000 | K4E | 2.000 | bench `test=workload`, K7G | 2.000 | K8M, K10M | 2.000 | bench, K10N |
| stamps per cycle, peak | at least 2.0 | 2.000 | bench `test=peak`, K4 | 2.000 | K4E | 2.000 | bench `test=peak`, K7G | 2.000 | K8M, K10M | 2.000 | bench, K10N |
| synthesized cells, the specification's rule (planned about 50,000) | at most 75,000 | 50,274 | K4 | 50,274 (the ECO adds 120 buffers to the routed 61,330) | K4E | 50,575 (62,999 routed) | K7G | 50,349 (61,556 routed) | K8M, K10M | 50,099 (63,130 routed) | K10N |
| setup slack, worst corner, 5% OCV, both modes | at least 0 | +20.9 ps | K4 | +16.5 ps | K4E | +21.0 ps | K7G | +16.5 ps | K8M, K10M | +21.1 ps | K10N |
| hold slack at FF and SS, both modes | at least 0 | +6.2 ps | K4 | +9.8 ps | K4E | +8.7 ps | K7G | +11.8 ps | K8M, K10M | +10.4 ps | K10N |
| SLVT share of cells | at most 35% | 8.5% routed, 11.5% synthesized | own check, K4 | 8.5% | own check, K4E | 10.1% routed, 13.4% synthesized | own check, K7G | 8.5% routed, 11.5% synthesized | own check, M1, K10 | 10.1% routed, 9.7% synthesized | own check, N1, K10 |
| idle standard-cell power over full load | at most 15% | 7.4% (1.69 of 22.95 mW) | own check, K4 | 7.3% (1.72 of 23.46 mW) | own check, K4E | 7.4% (1.92 of 25.90 mW at 0.833 ns) | own check, K7G | 7.4% (1.72 of 23.30 mW) | own check, M1, K10 | 7.5% (1.92 of 25.63 mW at 0.833 ns) | own check, N1, K10 |
| insertion delay core_clk / cfg_clk | 350 / 420 ps | 232.4 / 232.7 ps | own check, K4 | 239.2 / 238.6 ps | own check, K4E | 237.9 / 251.2 ps | own check, K7G | 240.2 / 236.6 ps | own check, M1, K10 | 237.6 / 248.8 ps | own check, N1, K10 |
| clock skew core_clk / cfg_clk | at most 80 ps | 38.0 / 4.4 ps | own check, K4 | 36.9 / 5.0 ps | own check, K4E | 34.3 / 3.0 ps | own check, K7G | 39.3 / 4.6 ps | own check, M1, K10 | 38.0 / 3.1 ps | own check, N1, K10 |
| static IR drop per rail | at most 3% | 1.45% VDD, 1.43% VSS | K4 | 1.49% VDD, 1.48% VSS | K4E | 1.76% VDD, 1.37% VSS (SRAMs at 2.73 / 5.45 mW) | K7G | 1.49% VDD, 1.48% VSS | K8M, K10M | 1.76% VDD, 1.37% VSS | K10N |
| utilization at floorplan | 54% | 53.7% (54.9% placed) | own check, K4 | unchanged (56.9% routed) | own check, K4E | 53.9% (55.2% placed, same outline) | own check, K7G | unchanged (56.9% routed) | own check, M1, K10 | unchanged (57.5% routed) | own check, N1, K10 |
| DRC, LVS | no marker | 0 markers, LVS clean | K4 | 0 markers, LVS clean | K4E | 0 markers, LVS clean | K7G | 0 markers, LVS clean | K8M, K10M | 0 markers, LVS clean | K10N |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 19 (29 / 18 by the design's bench alone) | K4 | 30 / 19 | K4E | 30 / 19 (29 / 18 by the design's bench alone) | K7G | 30 / 19 on the patched RTL (29 / 18 by the design's bench alone) | K8M, K10M | 30 / 19 on the patched RTL (29 / 18 by the design's bench alone) | K10N, R10N |
| line and branch coverage | 90% | 100% / 100% | K4 | 100% / 100% | K4E | 100% / 100% | K7G | 100% / 100% | K8M, K10M | 100% / 100% | K10N |
| scan shift through all eight chains | every bit | 2,053 bits, 0 wrong (final netlist) | own check, K4 | 2,053 bits, 0 wrong | own check, K4E | 2,053 bits, 0 wrong | own check, K7G | 2,070 bits, 0 wrong, 7 new flops stitched | own check, M1, K10 | 2,070 bits, 0 wrong | own check, N1, K10 |
| control outputs known after reset, four-state | none unknown | none in 400 cycles | own check, K4 | none in 400 cycles | own check, K4E | none in 400 cycles | own check, K7G | none in 400 cycles (patched RTL) | own check, M1, K10 | none in 400 cycles | own check, N1, K10 |
| banned cells of the kit update | none | 0 instances | own check on the K3 netlist, same as K4 | 0 in the netlist and the DEF | own check, K4E | 0 in the netlist and the DEF | own check, K7G | 0 in the netlist and the DEF | own check, M1, K10 | 0 in the netlist and the DEF | own check, N1, K10 |
| netlist equal to the frozen routed netlist | proved | n/a | n/a | proved, every register and output | K4E | n/a (its own synthesis; the routed netlist proved equal to it) | K7G | n/a (a function change; proved equal to the patched RTL's synthesis and the RTL) | K8M, K10M | proved equal to the patched RTL's synthesis and the RTL | K10N |
| outline, pins, macros and cell places unchanged | no change | n/a | n/a | no change, 0 cells moved or removed | K4E | die, ports, pins and pin order of the frozen database; own placement | K7G | no change to the ECO database's; 0 cells moved, 16 removed as excepted | K8M, K10M | no change to the grade's; 0 cells moved, 17 removed as excepted | K10N |

Runs are named in `runs/table.rst`; K4E is the ECO part of run K4 and K7G the grade's part
of run K7. K10M and K10N are the two marker levels' sign-offs in the clean run K10, whose
own checks gave the figures of M1 and N1, the same databases on the working build; R10N is
the 1.2 GHz level's release bars on K10's build, K8M the 1.1 GHz level's first sign-off,
and MB1 the function checks on the patched copy (`runs/marker_eco.rst`). The frozen design's own clock-tree and idle-power checks read the sign-off run's
extracted parasitics (slow and typical corner), and the ECO's and the grade's read their
last repair round's extraction with the updated rules, which are the ones their sign-off
extracts with. Release 1.0's own-check figures above are K4's. K7 gave the same ones but
for the clock-tree and idle-power checks, which now run in the layout tool: idle 7.3% for
both release databases and insertion delays within 0.1 ps (`runs/release.rst`, "Release
1.1"). The clock-tree check counts
the SRAM clock pins with the registers; the registers alone spread by 35.1 ps
(`runs/clock_skew.rst`), and the grade's by 34.3 ps. The idle-power figure takes its
activity from the routed netlist running the bench's workload run at the level's own
period, over its loaded and idle windows, at the typical corner with the macros left out. Figures that rest on the SRAM macros' typical-only Liberty views
carry the 10% derate and are estimates for those paths.

No item stands open in `signoff/pending`. The locked size setting (`cells = 100000`) is the
size check's ceiling at twice the planned 50,000 cells. The specification's own size rule,
at most 75,000 synthesized cells, is held in the table above.

Known weaknesses, none of them a failing check:

* Mutant 98 of the last draw survives the design's bench and cannot be caught: it changes
  a term that is always true after a reset (`runs/mutant_baseline.rst`). Mutants 9 and 106,
  clock-gate enables held on, are caught only by the clock-gate testbench, which reaches
  inside the design and therefore counts as an extra bench. A release counts by the
  design's bench alone, 29 of 30 and 18 of 20, still above both bars (R4, R4E, R7).
* The sign-off's rtl check compares 273 of 40,948 points by 64 random runs of 20,000
  cycles rather than by proof (K4, K7G), and 273 and 272 of 40,969 on the marker ECOs
  (K10M, K10N).
* Run K10's databases were not compared byte for byte with K7's and K8's, whose checksums
  were lost with an earlier build; its record checks matched every recorded figure of four
  levels with K7's and K8M's rows, and its checksums are now kept in `runs/marker_eco.rst`.
  K9, on the same commit, had matched K7's and K8's databases byte for byte.
* In release 1.1's three databases, a tag-0 marker that the depth unit still holds when a
  second core reset ends can be taken for the new one, and a flip marker of a clear before
  a core reset can end the wait of the first clear after it (`doc/integration.rst`,
  "Depth unit"). The two marker-ECO databases fix both.
* In the marker-ECO databases a marker held across exactly 16 core resets, or a multiple of
  16, matches again. No directed test holds one that long (`runs/marker_eco.rst`).
* Depth bank 1's clock arrives 28.5 ps after the register mean (K3). It does not set the
  skew, and the trim only delays early macros.
* Release 1.1's ECO repairs hold in functional mode only. Its shift-mode ends were the same
  ones and none is left short, but shift mode is not repaired on its own (`runs/eco.rst`).
  The marker ECO's rounds repair hold in both modes.
* The hand-off SDC files lose reconvergence credit on outputs against the sign-off's own
  constraints, up to 41.7 ps in the frozen set, 29.1 ps in the ECO set, 36.9 ps in the
  grade's set and 32.4 and 37.1 ps in the two marker-ECO sets (runs H4, H7, H8 and H10,
  `doc/integration.rst`, "Hand-off views").
* No top was built on the hand-off views. Each SDC was read back on its own database, and
  the model check timed each Liberty model in a wrapper against its database (runs H7
  and H10),
  but no LEF, GDS or SPEF was read in a top.
* The Liberty models cannot carry the reset inputs' latency-free bounds, which gain the
  clock insertion delay on a model (up to 231 ps), and their clock-to-output arcs carry no
  derate. The model check times the reset bounds with the latency, and the integration
  notes tell the top to do the same and to derate the model as the block was derated
  (`doc/integration.rst`, "Model check").
* The grade meets the flow's 12 ps hold margin at FF on every end in the flow's own
  extraction, but in the sign-off's extraction 62 ends lie between +9.9 and +12 ps; all
  meet hold (`runs/speed_grade.rst`, "K7"). The layout tool's extraction is not the
  sign-off's, so the marker ECO's rounds extract in OpenROAD, whose extraction gives the
  sign-off's figures (`runs/marker_eco.rst`, run X1).
* The grade's repair rounds, like the ECO's, repair hold in functional mode only; its
  shift-mode hold ends were the same ones.
* The kit comparison's extraction still runs in OpenROAD, since the layout tool's
  extraction takes no net without a pin and the probe wires have none
  (`tools/README.rst`).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on the
released RTL and on the marker ECO's patched copy, the patched bench's fault tests on the
released RTL (which must fail), the address-map check, synthesis, the flow through placement with scan stitching, the
equivalence of the placed netlist with the RTL, the early sign-off of the placed layout
and the floorplan check, and ends with a count of passed and failed steps.

`make signoff` builds the frozen design from a clean checkout to GDS and runs its whole
sign-off and then its own checks (`make checks`). Beside that sign-off it builds, one after
another, the 1.2 GHz grade (`make grade-eco`, in `build/grade`), the late kit update's ECO
on a copy of the frozen database (`make kit`, `make eco`) and the two marker ECOs (in
`build/marker` and `build/marker_1200`). It then runs the whole sign-offs of the ECO, the grade and the two
marker ECOs one at a time (`signoff/orache_rast_eco.toml`, `signoff/orache_rast_1200.toml`,
`signoff/orache_rast_marker.toml`, `signoff/orache_rast_1200_marker.toml`), each beside its
own checks, since two side by side ran the machine out of memory. `make signoff
SIGNOFF_FLAGS=--record` writes every run's figures to `runs/signoff.csv`,
`GRADE_SIGNOFF_FLAGS=--record` the grade's alone and `MARKER_SIGNOFF_FLAGS=--record` the
marker ECOs'. `MARKER_1200_SIGNOFF_FLAGS` sets the 1.2 GHz marker ECO's flags apart from the
1.1 GHz one's, so that one run can apply the release bars to one level and record the other
(run K10, 2 h 44 min from a clean checkout). `make grade-TARGET` runs any flow target for the grade, and
`make marker-TARGET` and `make marker_1200-TARGET` any target for a marker ECO level
(`marker-eco`, `checks-marker`, `marker-picture`). `make marker-src` writes the patched
copy, `make marker-bench` runs the sign-off command's function checks on it and
`make marker-released` runs its fault tests on the released RTL.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`,
`make timing`, `make bench`, `make equivalence`, `make early`, `make check-floorplan`,
`make worst-paths` (the worst paths by class at the sign-off run's extraction),
`make handoff` (views of the frozen, the ECO, the grade's and the two marker-ECO
databases for chip integration, each with its model check), `make check-model-bad` (the model check on a
model it must reject), `make end-groups` and `make grade-end-groups` (slack by macro
group, unit and interface),
`make check-handoff-sdc-bad` (the read-back check of the hand-off SDC on files it must
reject), `make check-kit-bad` (the kit update on inputs it must reject),
`make kit-compare` (extracted capacitance before and after the kit update),
`make probe-throughput` (why an evaluator misses a cycle on the workload run) and
`make check-own-bad` (each own check on an input it must reject).

The project needs the installed sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools and the steps each one runs are listed in `tools/README.rst`. The ASAP7 kit comes
from the flow installation (`$FLOW_HOME/platforms/asap7`). Results go under `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the simulation models of the macros and the clock-gate cell |
| `tb/`, `model/` | top-level testbench and the reference model it checks against |
| `constraints/` | SDC per mode (func, shift) of release 1.0 and of the 1.2 GHz grade |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, final and hand-off scripts; the kit update, the ECO rounds, the grade's targets, the marker ECO's stages and the model check |
| `tools/` | tool-specific make include, synthesis script and tool notes |
| `eco/marker/` | the marker ECO's patches to the RTL and to the bench and model, and the list of the registers and outputs it changes |
| `signoff/` | sign-off configurations of the frozen design, the ECO, the 1.2 GHz grade and the two marker ECOs, their shared parts, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout pictures |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
