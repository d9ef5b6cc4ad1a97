# 1.1 GHZ LEVEL
# What the configurations at 0.909 / 1.818 ns share: the shift-mode budgets of the
# functional ports at release 1.0's functional figures. The modes sit in each configuration,
# since the functional constraints follow the RTL and the functional mode must come first.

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
