include = ["signoff/orache_rast_1200.limits.toml", "signoff/orache_rast.common.toml", "signoff/orache_rast.marker.toml",
           "signoff/orache_rast_1200.level.toml", "signoff/orache_rast.kit.toml"]

# MARKER ECO AT 1.2 GHZ
# The 1.2 GHz grade with the reset generation added by a functional ECO. The design
# description names the patched copy of the RTL and bench that make writes to build/marker/src,
# and the equivalence reference is that RTL's own synthesis in the updated kit at 0.833 ns.
design = "design_1200_marker.json"

[files]
synth = "build/marker_1200/flow/synth/orache_rast.v"
def = "build/marker_1200/eco/final/orache_rast.def"
gds = "build/marker_1200/eco/final/orache_rast.gds"

# MODES
# The functional mode comes first: sign-off takes the first mode for power and IR drop.

[[mode]]
name = "func"
sdc = ["constraints/orache_rast_1200_marker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orache_rast_1200_shift.sdc"]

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
start = "build/grade/eco/final/orache_rast.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_053299_", "_053300_", "_053301_", "_053302_", "_053303_", "_053304_", "_053305_", "_053306_", "_053308_", "_088496_", "_088497_", "_089313_", "_089441__9981"]
reason = "a functional ECO on the grade's final database: cells are added, sized and buffered, released cells stay where they are, and the cells under except lost every load to the change and were removed"

# ECO FIGURES
# No released cell moves, and only the cells named under except go; the cells and nets that
# the ECO added, resized and routed again are recorded.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 13

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
