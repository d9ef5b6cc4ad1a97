include = ["signoff/orache_rast_compact.limits.toml", "signoff/orache_rast.common.toml", "signoff/orache_rast.marker.toml",
           "signoff/orache_rast.release.toml", "signoff/orache_rast.kit.toml"]

# COMPACT DERIVATIVE
# The patched RTL at 1.1 GHz in the updated kit, implemented anew in a die of 171.18 x
# 143.10 um. The design description names the patched copy of the RTL and bench that make
# writes to build/marker/src, and the equivalence reference is the level's own synthesis.
design = "design_marker.json"

[files]
synth = "build/compact/synth/orache_rast.v"
def = "build/compact/eco/final/orache_rast.def"
gds = "build/compact/eco/final/orache_rast.gds"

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
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# PORTS AND PIN ORDER
# The top takes the derivative with release 1.0's buses: the same ports, each on the same
# edge and in the same order along it. Outline and pin positions change by design.

[frozen]
start = "build/eco/final/orache_rast.def"
keep = ["ports", "pin_order"]
reason = "a smaller outline of release 1.0's block: ports, their edges and their order along each edge stay, positions scale with the edges"
