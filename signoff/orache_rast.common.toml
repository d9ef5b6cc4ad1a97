# Shared by every configuration. The design description, the bench, the modes' constraints,
# the shift-mode budgets of the functional ports and the ports' allow lists differ per level
# or per RTL and sit in each configuration or the files that it includes.
related_clocks = [["core_clk", "cfg_clk"]]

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

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into the first stage of a two-flop synchronizer on every clock that it reaches"


# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from its core_clk flops to its cfg_clk flops"

# POWER

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# FUNCTIONAL-MODE SCAN PORTS
# The chains carry no data in functional mode; the SDC gives the scan ports a token 100 ps.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
