# RELEASED RTL
# The released bench's clock-gate run, and the released ports that are constant or unread,
# for release 1.0's frozen and ECO databases and the 1.2 GHz grade.

# CLOCK-GATE BENCH
# The design's bench stays at the ports. This one reruns the workload with a watch bound
# into every clock gate cell, and counts for the mutant and coverage checks.

[[extra_bench]]
top = "orache_gate_tb"
files = ["model/orache_model_pkg.sv", "tb/orache_bench_if.sv", "tb/orache_bench_pkg.sv", "tb/orache_tb.sv", "tb/orache_gate_tb.sv"]
plusargs = ["+test=workload"]

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp", "stamp0_data[46]", "stamp0_data[47]", "stamp0_data[48]", "stamp0_data[49]", "stamp0_data[50]", "stamp0_data[51]", "stamp0_data[52]", "stamp0_data[53]", "stamp0_data[54]", "stamp0_data[55]", "stamp0_data[56]", "stamp0_data[57]", "stamp0_data[58]", "stamp0_data[59]", "stamp0_data[60]", "stamp0_data[61]", "stamp0_data[62]", "stamp0_data[63]", "stamp1_data[46]", "stamp1_data[47]", "stamp1_data[48]", "stamp1_data[49]", "stamp1_data[50]", "stamp1_data[51]", "stamp1_data[52]", "stamp1_data[53]", "stamp1_data[54]", "stamp1_data[55]", "stamp1_data[56]", "stamp1_data[57]", "stamp1_data[58]", "stamp1_data[59]", "stamp1_data[60]", "stamp1_data[61]", "stamp1_data[62]", "stamp1_data[63]"]
reason = "every AXI response is OKAY, and stamp bits 63 to 46 are zero in the stamp and marker formats"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot",
         "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "depth_data[38]", "depth_data[39]", "depth_data[40]", "depth_data[41]", "depth_data[42]", "depth_data[43]", "depth_data[44]", "depth_data[45]", "depth_data[46]", "depth_data[47]", "depth_data[48]", "depth_data[49]", "depth_data[50]", "depth_data[51]", "depth_data[52]", "depth_data[53]", "depth_data[54]", "depth_data[55]", "depth_data[56]", "depth_data[57]", "depth_data[58]", "depth_data[59]", "depth_data[60]", "depth_data[61]", "depth_data[62]", "depth_data[63]"]
reason = "byte offsets of 32-bit registers, protection bits that the register file ignores, write-data bits above every register field, and depth update bits 63 to 38, which the update format leaves unused"
