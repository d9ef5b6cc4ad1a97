kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeregfile_64x64 = 2.5, fakeram7_64x256 = 5.0 }

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                   # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.818                   # core_clk divided by two, synchronous
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# PORTS

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "stamp*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT

[[goal]]
figure = "bench_tile_evaluations_per_cycle"    # sustained, 64-pixel triangles
min = 2.0

[[goal]]
figure = "bench_peak_stamps_per_cycle"
min = 2.0

# OUTLINE
# The compact derivative: at most 24,500 um2 of die, 18% below release 1.0's
# 29,903.6 um2, at 1.2:1

[[goal]]
figure = "die_area_um2"
max = 24500.0

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.19
max = 1.21
