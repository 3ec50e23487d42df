# Oise-MXU long-token derivative (seven 256 x 256 SRAMs, tokens up to 4,096 elements): the specification's limits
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
macro_mw.fakeram7_256x256 = 2.5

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

# Sustained 4,096-element tokens: 128 MACs a cycle is one token per 256 cycles
[[goal]]
figure = "bench_long_token_cycles"
max = 256

# Outline fixed at the derivative's RTL freeze from 53% starting utilization,
# north and south edges 1.6 times east and west, height on the 2.16 um grid of
# rows and M4 tracks: 283.392 x 177.12 um or 286.848 x 179.28 um
[[goal]]
figure = "die_area_um2"
min = 50194.3
max = 51426.2
