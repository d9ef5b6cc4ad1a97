# 1.2 GHZ LEVEL
# What the configurations at 0.833 / 1.666 ns share: the shift-mode budgets of the
# functional ports at the grade's functional figures. The modes sit in each configuration,
# since the functional constraints follow the RTL and the functional mode must come first.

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
