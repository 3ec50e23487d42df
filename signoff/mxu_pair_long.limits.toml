# Two instances of the long-token derivative abutted north to south: the specification's limits
kind = "block"
kit = "asap7"

# Port buffers and ties aside, the pair adds no logic of its own
cells = 1000

# The pair's grid takes 2.0% of the 3% drop budget, the block 1.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]
