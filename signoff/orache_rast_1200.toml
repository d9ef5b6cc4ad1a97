include = ["signoff/orache_rast_1200.limits.toml", "signoff/orache_rast.common.toml"]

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

[[mode]]
name = "func"
sdc = ["constraints/orache_rast_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orache_rast_1200_shift.sdc"]

# UPDATED KIT
# The Liberty of each corner without the banned cells, and the extraction rules with the
# higher wire capacitance on M1 to M7; the macros keep their typical views.

[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/*_SS_*.lib"]
rcx = "build/kit/rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/*_TT_*.lib"]
rcx = "build/kit/rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/*_FF_*.lib"]
rcx = "build/kit/rules"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# SHIFT-MODE PORT BUDGETS
# Functional ports keep the grade's functional budgets while the chains shift, since they
# still reach the macros and the clock-gate enables in that mode.

[[timing.port]]
name = "tri_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "depth_*"
modes = ["shift"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "stamp*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.917]
output_ns = [0.0, 0.917]
