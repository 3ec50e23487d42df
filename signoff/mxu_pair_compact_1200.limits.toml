# Two instances of the Oise-MXU compact derivative abutted north to south, 1,200 MHz speed grade:
# the specification's limits, which are those of the 1,200 MHz grade's pair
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
period_ns = 0.833
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]
