# Orache-RAST

Orache-RAST is the hierarchical-Z recursive tile rasterizer of one of the eight raster
engines of a GPU. It takes set-up triangles, walks each one from a root tile down to 2x2
quads with two tile evaluators, and sends a stamp for every quad that may be covered and
visible in its own eighth of a 3840x2160 target. Quadrants outside an edge, the viewport,
the engine's blocks or behind the 16-bit hierarchical-Z value of their 16x16 block are
dropped on the way down, and a direct-mapped combine cache folds the depth unit's reports
into those values. The block is SystemVerilog, implemented flat on ASAP7 at 1.1 GHz with 12
SRAM macros.

![placed layout](runs/placed.png)

Placed layout (run P3): triangle store and combine cache on the west edge, the four depth
banks across the middle, each evaluator's three tile-queue macros on the north and south
edges.

## Status

The design is **not signed off**. The RTL, the testbench and model, the constraints and the
flow through placement are in place; clock trees, routing, the GDS and the whole sign-off
run are not yet done. Figures below come from commit `FIGURES_COMMIT`.

| target | limit | measured | run |
|---|---|---|---|
| tile evaluations per cycle, sustained, 64-pixel triangles | at least 2.0 | 1.975 | bench `test=workload` (B2) |
| stamps per cycle, peak | at least 2.0 | 2.000 | bench `test=peak` (B2) |
| synthesized cells (planned about 50,000) | at most 75,000 | 49,888 | S3 |
| setup slack at SS, placed, 5% derate | 0 ps (placement aim -45 ps) | -12.7 ps | P3 |
| hold slack at FF | 0 ps | not yet run | |
| SLVT share of cells | at most 35% | 11.0% (synthesis) | S3 |
| utilization, placed | 54% at the start | 57.2% | P3 |
| idle power over full load | at most 15% | not yet run | |
| insertion delay core_clk / cfg_clk | 350 / 420 ps | not yet run | |
| clock skew | at most 80 ps | not yet run | |
| static IR drop per rail | at most 3% | not yet run | |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 23 / 13 | M1 |
| line and branch coverage | 90% | 99.8% / 99.7% (bench only) | B1 |

Open items are listed in `signoff/pending`. The run table and the records of the runs
that decided something are in `runs/`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, the address-map check,
synthesis, the flow through placement, the equivalence of the placed netlist with the
RTL, the early sign-off of the placed layout and the floorplan check, and ends with a count
of passed and failed steps. Other targets: `make synth`, `make place`, `make bench`,
`make equivalence`, `make early`, `make check-floorplan`.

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
| `flow/` | floorplan, macro and pin placement, power grid, scan swap and placement scripts |
| `tools/` | tool-specific make include, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
