include = ["signoff/mxu_pair_1200.limits.toml", "signoff/mxu_pair_common.toml"]
design = "designs/mxu_pair_1200.json"

[files]
synth = "build/mxu_pair/synth/synth.v"
def = "build/mxu_pair/final/final.def"
gds = "build/mxu_pair/final/final.gds"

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
# pass with room (at FF the input minimum is the FF early latency, about 120 ps below the SS one),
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

# In shift one entry covers both clocks, so each bound comes from the clock that binds it: the
# larger early latency at SS (axi_clk) and the smaller late latency at FF (clk).
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3282, 4.2171]
output_ns = [-0.2171, 3.6718]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[power]
# Feed points like the tensor core's bumps: 16 um pads in columns 50 um apart, VDD and VSS rows
# alternating every 25 um, so each rail has a bump every 50 um both ways, centred on the die.
# Each pad feeds every M9 strap of its net that it covers, at its centre height and 6 um above
# and below. make pair-bumps writes both lists from the routed pair's M9 straps
# (scripts/pair_bump_sources.py).
sources.VDD = [["M9", 16.580, 9.860], ["M9", 16.580, 15.860], ["M9", 16.580, 21.860], ["M9", 21.980, 9.860], ["M9", 21.980, 15.860], ["M9", 21.980, 21.860], ["M9", 27.380, 9.860], ["M9", 27.380, 15.860], ["M9", 27.380, 21.860], ["M9", 70.580, 9.860], ["M9", 70.580, 15.860], ["M9", 70.580, 21.860], ["M9", 75.980, 9.860], ["M9", 75.980, 15.860], ["M9", 75.980, 21.860], ["M9", 81.380, 9.860], ["M9", 81.380, 15.860], ["M9", 81.380, 21.860], ["M9", 119.180, 9.860], ["M9", 119.180, 15.860], ["M9", 119.180, 21.860], ["M9", 124.580, 9.860], ["M9", 124.580, 15.860], ["M9", 124.580, 21.860], ["M9", 129.980, 9.860], ["M9", 129.980, 15.860], ["M9", 129.980, 21.860], ["M9", 167.780, 9.860], ["M9", 167.780, 15.860], ["M9", 167.780, 21.860], ["M9", 173.180, 9.860], ["M9", 173.180, 15.860], ["M9", 173.180, 21.860], ["M9", 178.580, 9.860], ["M9", 178.580, 15.860], ["M9", 178.580, 21.860], ["M9", 221.780, 9.860], ["M9", 221.780, 15.860], ["M9", 221.780, 21.860], ["M9", 227.180, 9.860], ["M9", 227.180, 15.860], ["M9", 227.180, 21.860], ["M9", 16.580, 59.860], ["M9", 16.580, 65.860], ["M9", 16.580, 71.860], ["M9", 21.980, 59.860], ["M9", 21.980, 65.860], ["M9", 21.980, 71.860], ["M9", 27.380, 59.860], ["M9", 27.380, 65.860], ["M9", 27.380, 71.860], ["M9", 70.580, 59.860], ["M9", 70.580, 65.860], ["M9", 70.580, 71.860], ["M9", 75.980, 59.860], ["M9", 75.980, 65.860], ["M9", 75.980, 71.860], ["M9", 81.380, 59.860], ["M9", 81.380, 65.860], ["M9", 81.380, 71.860], ["M9", 119.180, 59.860], ["M9", 119.180, 65.860], ["M9", 119.180, 71.860], ["M9", 124.580, 59.860], ["M9", 124.580, 65.860], ["M9", 124.580, 71.860], ["M9", 129.980, 59.860], ["M9", 129.980, 65.860], ["M9", 129.980, 71.860], ["M9", 167.780, 59.860], ["M9", 167.780, 65.860], ["M9", 167.780, 71.860], ["M9", 173.180, 59.860], ["M9", 173.180, 65.860], ["M9", 173.180, 71.860], ["M9", 178.580, 59.860], ["M9", 178.580, 65.860], ["M9", 178.580, 71.860], ["M9", 221.780, 59.860], ["M9", 221.780, 65.860], ["M9", 221.780, 71.860], ["M9", 227.180, 59.860], ["M9", 227.180, 65.860], ["M9", 227.180, 71.860], ["M9", 16.580, 109.860], ["M9", 16.580, 115.860], ["M9", 16.580, 121.860], ["M9", 21.980, 109.860], ["M9", 21.980, 115.860], ["M9", 21.980, 121.860], ["M9", 27.380, 109.860], ["M9", 27.380, 115.860], ["M9", 27.380, 121.860], ["M9", 70.580, 109.860], ["M9", 70.580, 115.860], ["M9", 70.580, 121.860], ["M9", 75.980, 109.860], ["M9", 75.980, 115.860], ["M9", 75.980, 121.860], ["M9", 81.380, 109.860], ["M9", 81.380, 115.860], ["M9", 81.380, 121.860], ["M9", 119.180, 109.860], ["M9", 119.180, 115.860], ["M9", 119.180, 121.860], ["M9", 124.580, 109.860], ["M9", 124.580, 115.860], ["M9", 124.580, 121.860], ["M9", 129.980, 109.860], ["M9", 129.980, 115.860], ["M9", 129.980, 121.860], ["M9", 167.780, 109.860], ["M9", 167.780, 115.860], ["M9", 167.780, 121.860], ["M9", 173.180, 109.860], ["M9", 173.180, 115.860], ["M9", 173.180, 121.860], ["M9", 178.580, 109.860], ["M9", 178.580, 115.860], ["M9", 178.580, 121.860], ["M9", 221.780, 109.860], ["M9", 221.780, 115.860], ["M9", 221.780, 121.860], ["M9", 227.180, 109.860], ["M9", 227.180, 115.860], ["M9", 227.180, 121.860], ["M9", 16.580, 159.860], ["M9", 16.580, 165.860], ["M9", 16.580, 171.860], ["M9", 21.980, 159.860], ["M9", 21.980, 165.860], ["M9", 21.980, 171.860], ["M9", 27.380, 159.860], ["M9", 27.380, 165.860], ["M9", 27.380, 171.860], ["M9", 70.580, 159.860], ["M9", 70.580, 165.860], ["M9", 70.580, 171.860], ["M9", 75.980, 159.860], ["M9", 75.980, 165.860], ["M9", 75.980, 171.860], ["M9", 81.380, 159.860], ["M9", 81.380, 165.860], ["M9", 81.380, 171.860], ["M9", 119.180, 159.860], ["M9", 119.180, 165.860], ["M9", 119.180, 171.860], ["M9", 124.580, 159.860], ["M9", 124.580, 165.860], ["M9", 124.580, 171.860], ["M9", 129.980, 159.860], ["M9", 129.980, 165.860], ["M9", 129.980, 171.860], ["M9", 167.780, 159.860], ["M9", 167.780, 165.860], ["M9", 167.780, 171.860], ["M9", 173.180, 159.860], ["M9", 173.180, 165.860], ["M9", 173.180, 171.860], ["M9", 178.580, 159.860], ["M9", 178.580, 165.860], ["M9", 178.580, 171.860], ["M9", 221.780, 159.860], ["M9", 221.780, 165.860], ["M9", 221.780, 171.860], ["M9", 227.180, 159.860], ["M9", 227.180, 165.860], ["M9", 227.180, 171.860], ["M9", 16.580, 209.860], ["M9", 16.580, 215.860], ["M9", 16.580, 221.860], ["M9", 21.980, 209.860], ["M9", 21.980, 215.860], ["M9", 21.980, 221.860], ["M9", 27.380, 209.860], ["M9", 27.380, 215.860], ["M9", 27.380, 221.860], ["M9", 70.580, 209.860], ["M9", 70.580, 215.860], ["M9", 70.580, 221.860], ["M9", 75.980, 209.860], ["M9", 75.980, 215.860], ["M9", 75.980, 221.860], ["M9", 81.380, 209.860], ["M9", 81.380, 215.860], ["M9", 81.380, 221.860], ["M9", 119.180, 209.860], ["M9", 119.180, 215.860], ["M9", 119.180, 221.860], ["M9", 124.580, 209.860], ["M9", 124.580, 215.860], ["M9", 124.580, 221.860], ["M9", 129.980, 209.860], ["M9", 129.980, 215.860], ["M9", 129.980, 221.860], ["M9", 167.780, 209.860], ["M9", 167.780, 215.860], ["M9", 167.780, 221.860], ["M9", 173.180, 209.860], ["M9", 173.180, 215.860], ["M9", 173.180, 221.860], ["M9", 178.580, 209.860], ["M9", 178.580, 215.860], ["M9", 178.580, 221.860], ["M9", 221.780, 209.860], ["M9", 221.780, 215.860], ["M9", 221.780, 221.860], ["M9", 227.180, 209.860], ["M9", 227.180, 215.860], ["M9", 227.180, 221.860], ["M9", 16.580, 259.860], ["M9", 16.580, 265.860], ["M9", 16.580, 271.860], ["M9", 21.980, 259.860], ["M9", 21.980, 265.860], ["M9", 21.980, 271.860], ["M9", 27.380, 259.860], ["M9", 27.380, 265.860], ["M9", 27.380, 271.860], ["M9", 70.580, 259.860], ["M9", 70.580, 265.860], ["M9", 70.580, 271.860], ["M9", 75.980, 259.860], ["M9", 75.980, 265.860], ["M9", 75.980, 271.860], ["M9", 81.380, 259.860], ["M9", 81.380, 265.860], ["M9", 81.380, 271.860], ["M9", 119.180, 259.860], ["M9", 119.180, 265.860], ["M9", 119.180, 271.860], ["M9", 124.580, 259.860], ["M9", 124.580, 265.860], ["M9", 124.580, 271.860], ["M9", 129.980, 259.860], ["M9", 129.980, 265.860], ["M9", 129.980, 271.860], ["M9", 167.780, 259.860], ["M9", 167.780, 265.860], ["M9", 167.780, 271.860], ["M9", 173.180, 259.860], ["M9", 173.180, 265.860], ["M9", 173.180, 271.860], ["M9", 178.580, 259.860], ["M9", 178.580, 265.860], ["M9", 178.580, 271.860], ["M9", 221.780, 259.860], ["M9", 221.780, 265.860], ["M9", 221.780, 271.860], ["M9", 227.180, 259.860], ["M9", 227.180, 265.860], ["M9", 227.180, 271.860]]
sources.VSS = [["M9", 19.280, 34.860], ["M9", 19.280, 40.860], ["M9", 19.280, 46.860], ["M9", 24.680, 34.860], ["M9", 24.680, 40.860], ["M9", 24.680, 46.860], ["M9", 30.080, 34.860], ["M9", 30.080, 40.860], ["M9", 30.080, 46.860], ["M9", 67.880, 34.860], ["M9", 67.880, 40.860], ["M9", 67.880, 46.860], ["M9", 73.280, 34.860], ["M9", 73.280, 40.860], ["M9", 73.280, 46.860], ["M9", 78.680, 34.860], ["M9", 78.680, 40.860], ["M9", 78.680, 46.860], ["M9", 116.480, 34.860], ["M9", 116.480, 40.860], ["M9", 116.480, 46.860], ["M9", 121.880, 34.860], ["M9", 121.880, 40.860], ["M9", 121.880, 46.860], ["M9", 127.280, 34.860], ["M9", 127.280, 40.860], ["M9", 127.280, 46.860], ["M9", 170.480, 34.860], ["M9", 170.480, 40.860], ["M9", 170.480, 46.860], ["M9", 175.880, 34.860], ["M9", 175.880, 40.860], ["M9", 175.880, 46.860], ["M9", 181.280, 34.860], ["M9", 181.280, 40.860], ["M9", 181.280, 46.860], ["M9", 219.080, 34.860], ["M9", 219.080, 40.860], ["M9", 219.080, 46.860], ["M9", 224.480, 34.860], ["M9", 224.480, 40.860], ["M9", 224.480, 46.860], ["M9", 229.880, 34.860], ["M9", 229.880, 40.860], ["M9", 229.880, 46.860], ["M9", 19.280, 84.860], ["M9", 19.280, 90.860], ["M9", 19.280, 96.860], ["M9", 24.680, 84.860], ["M9", 24.680, 90.860], ["M9", 24.680, 96.860], ["M9", 30.080, 84.860], ["M9", 30.080, 90.860], ["M9", 30.080, 96.860], ["M9", 67.880, 84.860], ["M9", 67.880, 90.860], ["M9", 67.880, 96.860], ["M9", 73.280, 84.860], ["M9", 73.280, 90.860], ["M9", 73.280, 96.860], ["M9", 78.680, 84.860], ["M9", 78.680, 90.860], ["M9", 78.680, 96.860], ["M9", 116.480, 84.860], ["M9", 116.480, 90.860], ["M9", 116.480, 96.860], ["M9", 121.880, 84.860], ["M9", 121.880, 90.860], ["M9", 121.880, 96.860], ["M9", 127.280, 84.860], ["M9", 127.280, 90.860], ["M9", 127.280, 96.860], ["M9", 170.480, 84.860], ["M9", 170.480, 90.860], ["M9", 170.480, 96.860], ["M9", 175.880, 84.860], ["M9", 175.880, 90.860], ["M9", 175.880, 96.860], ["M9", 181.280, 84.860], ["M9", 181.280, 90.860], ["M9", 181.280, 96.860], ["M9", 219.080, 84.860], ["M9", 219.080, 90.860], ["M9", 219.080, 96.860], ["M9", 224.480, 84.860], ["M9", 224.480, 90.860], ["M9", 224.480, 96.860], ["M9", 229.880, 84.860], ["M9", 229.880, 90.860], ["M9", 229.880, 96.860], ["M9", 19.280, 134.860], ["M9", 19.280, 140.860], ["M9", 19.280, 146.860], ["M9", 24.680, 134.860], ["M9", 24.680, 140.860], ["M9", 24.680, 146.860], ["M9", 30.080, 134.860], ["M9", 30.080, 140.860], ["M9", 30.080, 146.860], ["M9", 67.880, 134.860], ["M9", 67.880, 140.860], ["M9", 67.880, 146.860], ["M9", 73.280, 134.860], ["M9", 73.280, 140.860], ["M9", 73.280, 146.860], ["M9", 78.680, 134.860], ["M9", 78.680, 140.860], ["M9", 78.680, 146.860], ["M9", 116.480, 134.860], ["M9", 116.480, 140.860], ["M9", 116.480, 146.860], ["M9", 121.880, 134.860], ["M9", 121.880, 140.860], ["M9", 121.880, 146.860], ["M9", 127.280, 134.860], ["M9", 127.280, 140.860], ["M9", 127.280, 146.860], ["M9", 170.480, 134.860], ["M9", 170.480, 140.860], ["M9", 170.480, 146.860], ["M9", 175.880, 134.860], ["M9", 175.880, 140.860], ["M9", 175.880, 146.860], ["M9", 181.280, 134.860], ["M9", 181.280, 140.860], ["M9", 181.280, 146.860], ["M9", 219.080, 134.860], ["M9", 219.080, 140.860], ["M9", 219.080, 146.860], ["M9", 224.480, 134.860], ["M9", 224.480, 140.860], ["M9", 224.480, 146.860], ["M9", 229.880, 134.860], ["M9", 229.880, 140.860], ["M9", 229.880, 146.860], ["M9", 19.280, 184.860], ["M9", 19.280, 190.860], ["M9", 19.280, 196.860], ["M9", 24.680, 184.860], ["M9", 24.680, 190.860], ["M9", 24.680, 196.860], ["M9", 30.080, 184.860], ["M9", 30.080, 190.860], ["M9", 30.080, 196.860], ["M9", 67.880, 184.860], ["M9", 67.880, 190.860], ["M9", 67.880, 196.860], ["M9", 73.280, 184.860], ["M9", 73.280, 190.860], ["M9", 73.280, 196.860], ["M9", 78.680, 184.860], ["M9", 78.680, 190.860], ["M9", 78.680, 196.860], ["M9", 116.480, 184.860], ["M9", 116.480, 190.860], ["M9", 116.480, 196.860], ["M9", 121.880, 184.860], ["M9", 121.880, 190.860], ["M9", 121.880, 196.860], ["M9", 127.280, 184.860], ["M9", 127.280, 190.860], ["M9", 127.280, 196.860], ["M9", 170.480, 184.860], ["M9", 170.480, 190.860], ["M9", 170.480, 196.860], ["M9", 175.880, 184.860], ["M9", 175.880, 190.860], ["M9", 175.880, 196.860], ["M9", 181.280, 184.860], ["M9", 181.280, 190.860], ["M9", 181.280, 196.860], ["M9", 219.080, 184.860], ["M9", 219.080, 190.860], ["M9", 219.080, 196.860], ["M9", 224.480, 184.860], ["M9", 224.480, 190.860], ["M9", 224.480, 196.860], ["M9", 229.880, 184.860], ["M9", 229.880, 190.860], ["M9", 229.880, 196.860], ["M9", 19.280, 234.860], ["M9", 19.280, 240.860], ["M9", 19.280, 246.860], ["M9", 24.680, 234.860], ["M9", 24.680, 240.860], ["M9", 24.680, 246.860], ["M9", 30.080, 234.860], ["M9", 30.080, 240.860], ["M9", 30.080, 246.860], ["M9", 67.880, 234.860], ["M9", 67.880, 240.860], ["M9", 67.880, 246.860], ["M9", 73.280, 234.860], ["M9", 73.280, 240.860], ["M9", 73.280, 246.860], ["M9", 78.680, 234.860], ["M9", 78.680, 240.860], ["M9", 78.680, 246.860], ["M9", 116.480, 234.860], ["M9", 116.480, 240.860], ["M9", 116.480, 246.860], ["M9", 121.880, 234.860], ["M9", 121.880, 240.860], ["M9", 121.880, 246.860], ["M9", 127.280, 234.860], ["M9", 127.280, 240.860], ["M9", 127.280, 246.860], ["M9", 170.480, 234.860], ["M9", 170.480, 240.860], ["M9", 170.480, 246.860], ["M9", 175.880, 234.860], ["M9", 175.880, 240.860], ["M9", 175.880, 246.860], ["M9", 181.280, 234.860], ["M9", 181.280, 240.860], ["M9", 181.280, 246.860], ["M9", 219.080, 234.860], ["M9", 219.080, 240.860], ["M9", 219.080, 246.860], ["M9", 224.480, 234.860], ["M9", 224.480, 240.860], ["M9", 224.480, 246.860], ["M9", 229.880, 234.860], ["M9", 229.880, 240.860], ["M9", 229.880, 246.860], ["M9", 19.280, 284.860], ["M9", 19.280, 290.860], ["M9", 19.280, 296.860], ["M9", 24.680, 284.860], ["M9", 24.680, 290.860], ["M9", 24.680, 296.860], ["M9", 30.080, 284.860], ["M9", 30.080, 290.860], ["M9", 30.080, 296.860], ["M9", 67.880, 284.860], ["M9", 67.880, 290.860], ["M9", 67.880, 296.860], ["M9", 73.280, 284.860], ["M9", 73.280, 290.860], ["M9", 73.280, 296.860], ["M9", 78.680, 284.860], ["M9", 78.680, 290.860], ["M9", 78.680, 296.860], ["M9", 116.480, 284.860], ["M9", 116.480, 290.860], ["M9", 116.480, 296.860], ["M9", 121.880, 284.860], ["M9", 121.880, 290.860], ["M9", 121.880, 296.860], ["M9", 127.280, 284.860], ["M9", 127.280, 290.860], ["M9", 127.280, 296.860], ["M9", 170.480, 284.860], ["M9", 170.480, 290.860], ["M9", 170.480, 296.860], ["M9", 175.880, 284.860], ["M9", 175.880, 290.860], ["M9", 175.880, 296.860], ["M9", 181.280, 284.860], ["M9", 181.280, 290.860], ["M9", 181.280, 296.860], ["M9", 219.080, 284.860], ["M9", 219.080, 290.860], ["M9", 219.080, 296.860], ["M9", 224.480, 284.860], ["M9", 224.480, 290.860], ["M9", 224.480, 296.860], ["M9", 229.880, 284.860], ["M9", 229.880, 290.860], ["M9", 229.880, 296.860]]
