# Oise-MXU compact derivative, 1,200 MHz speed grade: the specification's limits
# The block of release 1.3 in an outline of 77.5% of its die area. Every other limit is the
# 1,200 MHz grade's, and the port budgets keep their values in ps.
kind = "block"
kit = "asap7"

# Planned size 50,000 cells; the ceiling is twice that
cells = 100000

# The block takes 1.0% of the 3% drop budget, the parent grid 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

# Each SRAM counts at 2.5 mW in the drop analysis
[power]
macro_mw.fakeram7_64x256 = 2.5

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

# Ports: clock drivers first, since the first entry that matches binds
[[timing.port]]
name = ["clk", "axi_clk"]
driver = "BUFx4_ASAP7_75t_L"

# Weight chain and pass-through bus, facing an abutted neighbor
[[timing.port]]
name = ["chain_*", "pt_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# Activation stream and results
[[timing.port]]
name = ["act_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# AXI4-Lite, against axi_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.845]
output_ns = [0.0, 0.845]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Core reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and quantization latency from the workload run
[[goal]]
figure = "bench_token_cycles"
max = 64

[[goal]]
figure = "bench_quant_latency_cycles"
max = 28

# Outline 203.904 x 127.44 um (north and south edges 1.6 times east and west, on the 2.16 um grid
# of rows and M4 tracks), the largest such outline within 80% of release 1.3's 33,510.2 um2
[[goal]]
figure = "die_area_um2"
min = 25985.4
max = 25985.7
