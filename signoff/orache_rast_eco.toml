include = ["signoff/orache_rast.limits.toml", "signoff/orache_rast.common.toml", "signoff/orache_rast.released.toml",
           "signoff/orache_rast.release.toml", "signoff/orache_rast.kit.toml"]
design = "design.json"

# The ECO database by default; -D layout=build/flow/final times the frozen database at the
# updated kit
[vars]
layout = "build/eco/final"

[files]
synth = "build/flow/final/orache_rast.v"
def = "$layout/orache_rast.def"
gds = "$layout/orache_rast.gds"

# MODES
# The functional mode comes first: sign-off takes the first mode for power and IR drop.

[[mode]]
name = "func"
sdc = ["constraints/orache_rast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orache_rast_shift.sdc"]

# SCAN
# The frozen routed netlist, which equivalence takes as its reference, already holds the
# scan flops and chains; the RTL check still compares in functional mode.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the reference is the frozen routed netlist, into which scan was inserted after the floorplan; the RTL has no scan"

# FROZEN DATABASE

[frozen]
start = "build/flow/final/orache_rast.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
reason = "the ECO only resizes cells and adds buffers on the frozen routed database; cells that it leaves alone stay where they are"

# ECO FIGURES
# No cell of the frozen database moves or goes; the cells and nets that the ECO changed are
# recorded.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
