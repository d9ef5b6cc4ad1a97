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

# FUNCTIONAL MODE

[[mode]]
name = "func"
sdc = ["constraints/orache_rast_marker_func.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the reference is the patched RTL's synthesis, which has no scan; the ECO stitches its new flops into the released chains"

# BASE DATABASE
# Released cells keep their places. The cells listed were left without a load by the change
# and removed: the return match's old cone, now copied with the generation compare.

[frozen]
start = "build/eco/final/orache_rast.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_089396_", "_089397_", "_089398_", "_089399_", "_089400_", "_089401_", "_089402_", "_089403_", "_089404_", "_089405_", "_090170_", "_090171_", "rebuffer1026", "rebuffer1031", "rebuffer8503", "rebuffer959"]
reason = "a functional ECO on release 1.0's ECO database: cells are added, sized and buffered, released cells stay where they are, and the cells under except lost every load to the change and were removed"

# ECO FIGURES
# No released cell moves, and only the cells named under except go; the cells and nets that
# the ECO added, resized and routed again are recorded.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
