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
reason = "a functional ECO on release 1.0's ECO database: cells are added, sized and buffered, released cells stay where they are"
