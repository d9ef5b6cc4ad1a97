include = "signoff/orache_rast.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/orache_rast.v"
def = "build/flow/final/orache_rast.def"
gds = "build/flow/final/orache_rast.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/orache_rast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orache_rast_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "resets are held inactive while chains shift"

# POWER

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# SHIFT-MODE PORT BUDGETS
# Functional ports keep their functional budgets while the chains shift, since they still
# reach the macros and the clock-gate enables in that mode.

[[timing.port]]
name = "tri_*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "depth_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "stamp*"
modes = ["shift"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
