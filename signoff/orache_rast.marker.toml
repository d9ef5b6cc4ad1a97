# MARKER ECO
# The patched bench's clock-gate run, and the patched ports that are constant or unread, for
# the two marker-ECO databases. Marker words carry the reset generation in stamp bits 49:46
# and returned markers bring it back in update bits 41:38, so those bits leave the lists.

# CLOCK-GATE BENCH

[[extra_bench]]
top = "orache_gate_tb"
files = ["build/marker/src/model/orache_model_pkg.sv", "build/marker/src/tb/orache_bench_if.sv", "build/marker/src/tb/orache_bench_pkg.sv", "build/marker/src/tb/orache_tb.sv", "build/marker/src/tb/orache_gate_tb.sv"]
plusargs = ["+test=workload"]

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp", "stamp0_data[50]", "stamp0_data[51]", "stamp0_data[52]", "stamp0_data[53]", "stamp0_data[54]", "stamp0_data[55]", "stamp0_data[56]", "stamp0_data[57]", "stamp0_data[58]", "stamp0_data[59]", "stamp0_data[60]", "stamp0_data[61]", "stamp0_data[62]", "stamp0_data[63]", "stamp1_data[50]", "stamp1_data[51]", "stamp1_data[52]", "stamp1_data[53]", "stamp1_data[54]", "stamp1_data[55]", "stamp1_data[56]", "stamp1_data[57]", "stamp1_data[58]", "stamp1_data[59]", "stamp1_data[60]", "stamp1_data[61]", "stamp1_data[62]", "stamp1_data[63]"]
reason = "every AXI response is OKAY, and stamp bits 63 to 50 are zero in the stamp and marker formats"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "depth_data[42]", "depth_data[43]", "depth_data[44]", "depth_data[45]", "depth_data[46]", "depth_data[47]", "depth_data[48]", "depth_data[49]", "depth_data[50]", "depth_data[51]", "depth_data[52]", "depth_data[53]", "depth_data[54]", "depth_data[55]", "depth_data[56]", "depth_data[57]", "depth_data[58]", "depth_data[59]", "depth_data[60]", "depth_data[61]", "depth_data[62]", "depth_data[63]"]
reason = "byte offsets of 32-bit registers, protection bits that the register file ignores, write-data bits above every register field, and depth update bits 63 to 42, which the update format leaves unused"
