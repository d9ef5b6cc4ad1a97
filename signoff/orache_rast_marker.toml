include = ["signoff/orache_rast.limits.toml", "signoff/orache_rast.common.toml", "signoff/orache_rast.marker.toml",
           "signoff/orache_rast.release.toml", "signoff/orache_rast.kit.toml"]

# MARKER ECO AT 1.1 GHZ
# Release 1.0's ECO database with the reset generation added by a functional ECO. The design
# description names the patched copy of the RTL and bench that make writes to build/marker/src,
# and the equivalence reference is that RTL's own synthesis in the updated kit.
design = "design_marker.json"

[files]
synth = "build/marker/flow/synth/orache_rast.v"
def = "build/marker/eco/final/orache_rast.def"
gds = "build/marker/eco/final/orache_rast.gds"

# MODES
# The functional mode comes first: sign-off takes the first mode for power and IR drop.

[[mode]]
name = "func"
sdc = ["constraints/orache_rast_marker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orache_rast_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the reference is the patched RTL's synthesis, which has no scan; the ECO stitches its new flops into the released chains"

# BASE DATABASE
# Released cells keep their places. The cells listed lost every load to the change and were
# removed.

[frozen]
start = "build/eco/final/orache_rast.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_056568_", "_058019_", "_058020_", "_059251_", "_068307_", "_068308_", "_068309_", "_068310_", "_068311_", "_068312_", "_068313_", "_068323_", "_068324_", "_068325_", "_091207_", "rebuffer7019", "rebuffer923"]
reason = "a functional ECO on release 1.0's ECO database: cells are added, sized and buffered, released cells stay where they are, and the cells under except lost every load to the change and were removed"

# ECO FIGURES
# No released cell moves, and only the cells named under except go; the cells and nets that
# the ECO added, resized and routed again are recorded.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 17

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
