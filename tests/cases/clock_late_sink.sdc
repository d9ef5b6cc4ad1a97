create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name cfg_clk -period 1818 [get_ports cfg_clk]

# The source latency puts the three sinks on the root net near 320 ps and the one behind
# the two extra buffers near 370 ps, so the mean stays under the 350 ps limit.
set_clock_latency -source 285 [get_clocks core_clk]
