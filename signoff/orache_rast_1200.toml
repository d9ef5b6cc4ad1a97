include = ["signoff/orache_rast_1200.limits.toml", "signoff/orache_rast.common.toml", "signoff/orache_rast.released.toml",
           "signoff/orache_rast_1200.level.toml", "signoff/orache_rast.kit.toml"]

# SPEED GRADE 1.2 GHZ
# Release 1.0's engine at 0.833 ns, built from the released RTL in the updated kit on the
# same die, pins and pin order. Its design description gives the bench and the power
# workload the grade's periods.
design = "design_1200.json"

[files]
synth = "build/grade/synth/orache_rast.v"
def = "build/grade/eco/final/orache_rast.def"
gds = "build/grade/eco/final/orache_rast.gds"

# RELEASE 1.0'S SLOT
# The grade takes release 1.0's place in the top: the same die, ports, pins and pin order
# as release 1.0's frozen database, which make signoff builds first. Logic and placement
# are the grade's own.

[frozen]
start = "build/flow/final/orache_rast.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is built again from the released RTL at 0.833 ns, so only the slot that the top gives it is held"

# MODES
# The functional mode comes first: sign-off takes the first mode for power and IR drop.

[[mode]]
name = "func"
sdc = ["constraints/orache_rast_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orache_rast_1200_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"
