# Orache-RAST

Orache-RAST is the hierarchical-Z recursive tile rasterizer of one of the eight raster
engines of a GPU. It takes set-up triangles, walks each one from a root tile down to 2x2
quads with two tile evaluators, and sends a stamp for every quad that may be covered and
visible in its own eighth of a 3840x2160 target. Quadrants outside an edge, the viewport,
the engine's blocks or behind the 16-bit hierarchical-Z value of their 16x16 block are
dropped on the way down, and a direct-mapped combine cache folds the depth unit's reports
into those values. The block is SystemVerilog, implemented flat on ASAP7 at 1.1 GHz with 12
SRAM macros.

![routed layout](runs/layout.png)

Routed layout (run F2): the triangle store and the combine cache on the west edge, the four
depth banks across the middle, each evaluator's three tile-queue macros on the north and
south edges, and the M7 routes. Supply wires and filler cells are not drawn.

## Status

The design is **not signed off**. The RTL, the testbench and model, the constraints and the
whole flow to a routed GDS are in place, and the routed design has been through the whole
sign-off (run F2: 26 checks passed, sdc failed on the functional-mode budget of the scan
ports, which the configuration now states, and the throughput goal is open). The open
items are listed in `signoff/pending`. RTL freeze is not declared yet, so the outline is
not fixed. Figures of runs C2 and F2 come from commit `4a4ae26` unless a run says
otherwise.

| target | limit | measured | run |
|---|---|---|---|
| tile evaluations per cycle, sustained, 64-pixel triangles | at least 2.0 | 2.000 | bench `test=workload`, B3 |
| stamps per cycle, peak | at least 2.0 | 2.000 | bench `test=peak`, F2 |
| synthesized cells (planned about 50,000) | at most 75,000 | 49,888 | S3 |
| setup slack, worst corner, 5% OCV, both modes | at least 0 | +17.8 ps | F2 |
| hold slack at FF and SS, both modes | at least 0 | +2.3 ps | F2 |
| SLVT share of cells | at most 35% | 5.3% routed, 11.0% synthesized | own check, C2 |
| idle standard-cell power over full load | at most 15% | 6.0% (1.29 of 21.43 mW) | own check, C2 |
| insertion delay core_clk / cfg_clk | 350 / 420 ps | 247.0 / 249.2 ps | own check, C2 |
| clock skew core_clk / cfg_clk | at most 80 ps | 74.6 / 2.7 ps | own check, C2 |
| static IR drop per rail | at most 3% | 1.47% VDD, 2.64% VSS | F2 |
| utilization at floorplan | 54% | 55.9% (miss) | F2 |
| DRC, LVS | no marker | 0 markers, LVS clean | F2 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 15 | F2 |
| line and branch coverage | 90% | 99.8% / 99.7% | F2 |
| scan shift through all eight chains | every bit | 2,050 bits, 0 wrong (placed netlist) | own check, C1 |
| control outputs known after reset, four-state | none unknown | none in 400 cycles | own check, C2 |

Runs are named in `runs/table.rst`. The clock figures of the own check rest on parasitics
estimated from placement; with its own extraction the flow reports a 35.3 ps spread of
core_clk at the registers. The idle-power figure takes its activity from the routed
netlist running the bench's workload run, over its loaded and idle windows, at the typical
corner with the macros left out.
Figures that rest on the SRAM macros' typical-only Liberty views carry the 10% derate and
are estimates for those paths.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
address-map check, synthesis, the flow through placement with scan stitching, the
equivalence of the placed netlist with the RTL, the early sign-off of the placed layout
and the floorplan check, and ends with a count of passed and failed steps.

`make signoff` builds the design from a clean checkout to GDS, runs the whole sign-off and
then the project's own checks (`make checks`). Other targets: `make synth`, `make place`,
`make cts`, `make route`, `make final`, `make timing`, `make bench`, `make equivalence`,
`make early`, `make check-floorplan`, `make check-own-bad` (each own check on an input it
must reject).

The project needs the installed sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools and the steps each one runs are listed in `tools/README.rst`. The ASAP7 kit comes
from the flow installation (`$FLOW_HOME/platforms/asap7`). Results go under `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the simulation models of the macros and the clock-gate cell |
| `tb/`, `model/` | top-level testbench and the reference model it checks against |
| `constraints/` | SDC per mode (func, shift) |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing and final scripts |
| `tools/` | tool-specific make include, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
