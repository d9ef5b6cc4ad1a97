include = ["signoff/orache_rast.limits.toml", "signoff/orache_rast.common.toml", "signoff/orache_rast.released.toml",
           "signoff/orache_rast.release.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/orache_rast.v"
def = "build/flow/final/orache_rast.def"
gds = "build/flow/final/orache_rast.gds"

# MODES
# The functional mode comes first: sign-off takes the first mode for power and IR drop.

[[mode]]
name = "func"
sdc = ["constraints/orache_rast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orache_rast_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"
