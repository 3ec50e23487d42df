include = ["signoff/mxu_pair_1200.limits.toml", "signoff/mxu_pair_common.toml"]
design = "designs/mxu_pair_1200.json"

# 1,200 MHz grade

# Views of the hardened block. CI points this at the early views of the placed block.
[vars]
block_views = "build/oise_mxu/views"

[[mode]]
name = "func"
sdc = ["constraints/mxu_pair_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/mxu_pair_shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# The hardened block, from the run of its own configuration
[[macro]]
name = "oise_mxu"
lef = "$block_views/oise_mxu.lef"
gds = "build/oise_mxu/final/final.gds"
report = "build/signoff/oise_mxu_1200/report.json"
lib = { slow = "$block_views/oise_mxu_ss.lib", typical = "$block_views/oise_mxu_tt.lib", fast = "$block_views/oise_mxu_ff.lib" }

# Pair ports. Their registers sit in the blocks, behind the blocks' own clock trees, which this
# level sees only inside the Liberty arcs. The pair's constraints count each budget from the
# blocks' register latency that flat timing measured (constraints/mxu_pair_latency.sdc): the late
# latency for an input's maximum and an output's minimum, the early one for the others. One entry
# holds at every corner, so each bound below is the value that the constraints state at the corner
# where that bound binds: the minimum input delays and the maximum output delays at SS, the
# maximum input delays and the minimum output delays at FF. At the other corners the same bounds
# pass with room (at FF the input minimum is the FF early latency, about 115 ps below the SS one),
# and there the table is held by the flat timing check instead, which fails when a latency moves
# by more than 2 ps.
# The input_ns and output_ns lines below are written by make pair-latency
# (scripts/pair_port_bounds.py) from the table; don't edit them by hand.
[[timing.port]]
name = ["clk", "axi_clk", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.3103, 0.6871]
output_ns = [-0.2171, 0.1597]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["chain_*", "pt_*"]
modes = ["func"]
input_ns = [0.3103, 0.5921]
output_ns = [-0.2171, 0.0647]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = ["act_*", "res_*"]
modes = ["func"]
input_ns = [0.3103, 0.6871]
output_ns = [-0.2171, 0.1597]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.3282, 1.0634]
output_ns = [-0.2184, 0.5168]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# In shift one entry covers both clocks, so its bounds come from axi_clk, whose early latency
# at SS is the larger and whose late latency at FF the smaller.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3282, 4.2171]
output_ns = [-0.2171, 3.6718]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
