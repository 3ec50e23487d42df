include = ["signoff/mxu_pair_long.limits.toml"]
design = "designs/mxu_pair_long.json"

# axi_clk is divided from clk outside the pair, with coincident rising edges
related_clocks = [["clk", "axi_clk"]]

# The long-token pair's own layout
[files]
synth = "build/mxu_pair_long/synth/synth.v"
def = "build/mxu_pair_long/final/final.def"
gds = "build/mxu_pair_long/final/final.gds"

# Views of the hardened long-token block
[vars]
block_views = "build/oise_mxu_long/views"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_*_in*", "scan_*_out*"]
stage = "layout"
reason = "the blocks' scan chains are stitched in their own layouts"

# Base grade, 1.0667 GHz. The pair's constraints read the long-token pair's latency table, and
# CELL names the block, whose TOKEN_LEN reaches AXI data bit 12.
[[mode]]
name = "func"
sdc = ["constraints/mxu_pair_func.sdc"]
vars = { CORE_PERIOD_PS = "938", PAIR_LATENCY_TABLE = "constraints/mxu_pair_long_latency.sdc", CELL = "oise_mxu_long" }

[[mode]]
name = "shift"
sdc = ["constraints/mxu_pair_shift.sdc"]
vars = { CORE_PERIOD_PS = "938", PAIR_LATENCY_TABLE = "constraints/mxu_pair_long_latency.sdc", CELL = "oise_mxu_long" }

# The hardened long-token block, from the run of its own configuration
[[macro]]
name = "oise_mxu_long"
lef = "$block_views/oise_mxu_long.lef"
gds = "build/oise_mxu_long/final/final.gds"
report = "build/signoff/oise_mxu_long/report.json"
lib = { slow = "$block_views/oise_mxu_long_ss.lib", typical = "$block_views/oise_mxu_long_tt.lib", fast = "$block_views/oise_mxu_long_ff.lib" }

# Pair ports. Their registers sit in the blocks, behind the blocks' own clock trees, which this
# level sees only inside the Liberty arcs. The pair's constraints count each budget from the
# blocks' register latency that flat timing measured on the long-token pair
# (constraints/mxu_pair_long_latency.sdc), as for release 1.3's pair (signoff/mxu_pair.toml).
# The input_ns and output_ns lines below are written by make OUTLINE=long pair-latency
# (scripts/pair_port_bounds.py) from the table; don't edit them by hand.
[[timing.port]]
name = ["clk", "axi_clk", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.3223, 0.6914]
output_ns = [-0.2214, 0.1477]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["chain_*", "pt_*"]
modes = ["func"]
input_ns = [0.3223, 0.5964]
output_ns = [-0.2214, 0.0527]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = ["act_*", "res_*"]
modes = ["func"]
input_ns = [0.3223, 0.6914]
output_ns = [-0.2214, 0.1477]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.3401, 1.0704]
output_ns = [-0.2254, 0.5049]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# In shift one entry covers both clocks, so each bound comes from the clock that binds it: the
# larger early latency at SS (axi_clk) and the smaller late latency at FF (clk).
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3401, 4.2214]
output_ns = [-0.2214, 3.6599]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[power]
# Feed points like the tensor core's bumps at the alignment worst for each rail, as for release
# 1.3's pair. make OUTLINE=long pair-bumps writes both lists from the routed pair's M9 straps
# (scripts/pair_bump_sources.py).
sources.VDD = [["M9", 21.980, 17.280], ["M9", 21.980, 23.280], ["M9", 21.980, 29.280], ["M9", 27.380, 17.280], ["M9", 27.380, 23.280], ["M9", 27.380, 29.280], ["M9", 32.780, 17.280], ["M9", 32.780, 23.280], ["M9", 32.780, 29.280], ["M9", 70.580, 17.280], ["M9", 70.580, 23.280], ["M9", 70.580, 29.280], ["M9", 75.980, 17.280], ["M9", 75.980, 23.280], ["M9", 75.980, 29.280], ["M9", 81.380, 17.280], ["M9", 81.380, 23.280], ["M9", 81.380, 29.280], ["M9", 119.180, 17.280], ["M9", 119.180, 23.280], ["M9", 119.180, 29.280], ["M9", 124.580, 17.280], ["M9", 124.580, 23.280], ["M9", 124.580, 29.280], ["M9", 129.980, 17.280], ["M9", 129.980, 23.280], ["M9", 129.980, 29.280], ["M9", 173.180, 17.280], ["M9", 173.180, 23.280], ["M9", 173.180, 29.280], ["M9", 178.580, 17.280], ["M9", 178.580, 23.280], ["M9", 178.580, 29.280], ["M9", 183.980, 17.280], ["M9", 183.980, 23.280], ["M9", 183.980, 29.280], ["M9", 221.780, 17.280], ["M9", 221.780, 23.280], ["M9", 221.780, 29.280], ["M9", 227.180, 17.280], ["M9", 227.180, 23.280], ["M9", 227.180, 29.280], ["M9", 232.580, 17.280], ["M9", 232.580, 23.280], ["M9", 232.580, 29.280], ["M9", 270.380, 17.280], ["M9", 270.380, 23.280], ["M9", 270.380, 29.280], ["M9", 275.780, 17.280], ["M9", 275.780, 23.280], ["M9", 275.780, 29.280], ["M9", 281.180, 17.280], ["M9", 281.180, 23.280], ["M9", 281.180, 29.280], ["M9", 21.980, 67.280], ["M9", 21.980, 73.280], ["M9", 21.980, 79.280], ["M9", 27.380, 67.280], ["M9", 27.380, 73.280], ["M9", 27.380, 79.280], ["M9", 32.780, 67.280], ["M9", 32.780, 73.280], ["M9", 32.780, 79.280], ["M9", 70.580, 67.280], ["M9", 70.580, 73.280], ["M9", 70.580, 79.280], ["M9", 75.980, 67.280], ["M9", 75.980, 73.280], ["M9", 75.980, 79.280], ["M9", 81.380, 67.280], ["M9", 81.380, 73.280], ["M9", 81.380, 79.280], ["M9", 119.180, 67.280], ["M9", 119.180, 73.280], ["M9", 119.180, 79.280], ["M9", 124.580, 67.280], ["M9", 124.580, 73.280], ["M9", 124.580, 79.280], ["M9", 129.980, 67.280], ["M9", 129.980, 73.280], ["M9", 129.980, 79.280], ["M9", 173.180, 67.280], ["M9", 173.180, 73.280], ["M9", 173.180, 79.280], ["M9", 178.580, 67.280], ["M9", 178.580, 73.280], ["M9", 178.580, 79.280], ["M9", 183.980, 67.280], ["M9", 183.980, 73.280], ["M9", 183.980, 79.280], ["M9", 221.780, 67.280], ["M9", 221.780, 73.280], ["M9", 221.780, 79.280], ["M9", 227.180, 67.280], ["M9", 227.180, 73.280], ["M9", 227.180, 79.280], ["M9", 232.580, 67.280], ["M9", 232.580, 73.280], ["M9", 232.580, 79.280], ["M9", 270.380, 67.280], ["M9", 270.380, 73.280], ["M9", 270.380, 79.280], ["M9", 275.780, 67.280], ["M9", 275.780, 73.280], ["M9", 275.780, 79.280], ["M9", 281.180, 67.280], ["M9", 281.180, 73.280], ["M9", 281.180, 79.280], ["M9", 21.980, 117.280], ["M9", 21.980, 123.280], ["M9", 21.980, 129.280], ["M9", 27.380, 117.280], ["M9", 27.380, 123.280], ["M9", 27.380, 129.280], ["M9", 32.780, 117.280], ["M9", 32.780, 123.280], ["M9", 32.780, 129.280], ["M9", 70.580, 117.280], ["M9", 70.580, 123.280], ["M9", 70.580, 129.280], ["M9", 75.980, 117.280], ["M9", 75.980, 123.280], ["M9", 75.980, 129.280], ["M9", 81.380, 117.280], ["M9", 81.380, 123.280], ["M9", 81.380, 129.280], ["M9", 119.180, 117.280], ["M9", 119.180, 123.280], ["M9", 119.180, 129.280], ["M9", 124.580, 117.280], ["M9", 124.580, 123.280], ["M9", 124.580, 129.280], ["M9", 129.980, 117.280], ["M9", 129.980, 123.280], ["M9", 129.980, 129.280], ["M9", 173.180, 117.280], ["M9", 173.180, 123.280], ["M9", 173.180, 129.280], ["M9", 178.580, 117.280], ["M9", 178.580, 123.280], ["M9", 178.580, 129.280], ["M9", 183.980, 117.280], ["M9", 183.980, 123.280], ["M9", 183.980, 129.280], ["M9", 221.780, 117.280], ["M9", 221.780, 123.280], ["M9", 221.780, 129.280], ["M9", 227.180, 117.280], ["M9", 227.180, 123.280], ["M9", 227.180, 129.280], ["M9", 232.580, 117.280], ["M9", 232.580, 123.280], ["M9", 232.580, 129.280], ["M9", 270.380, 117.280], ["M9", 270.380, 123.280], ["M9", 270.380, 129.280], ["M9", 275.780, 117.280], ["M9", 275.780, 123.280], ["M9", 275.780, 129.280], ["M9", 281.180, 117.280], ["M9", 281.180, 123.280], ["M9", 281.180, 129.280], ["M9", 21.980, 167.280], ["M9", 21.980, 173.280], ["M9", 21.980, 179.280], ["M9", 27.380, 167.280], ["M9", 27.380, 173.280], ["M9", 27.380, 179.280], ["M9", 32.780, 167.280], ["M9", 32.780, 173.280], ["M9", 32.780, 179.280], ["M9", 70.580, 167.280], ["M9", 70.580, 173.280], ["M9", 70.580, 179.280], ["M9", 75.980, 167.280], ["M9", 75.980, 173.280], ["M9", 75.980, 179.280], ["M9", 81.380, 167.280], ["M9", 81.380, 173.280], ["M9", 81.380, 179.280], ["M9", 119.180, 167.280], ["M9", 119.180, 173.280], ["M9", 119.180, 179.280], ["M9", 124.580, 167.280], ["M9", 124.580, 173.280], ["M9", 124.580, 179.280], ["M9", 129.980, 167.280], ["M9", 129.980, 173.280], ["M9", 129.980, 179.280], ["M9", 173.180, 167.280], ["M9", 173.180, 173.280], ["M9", 173.180, 179.280], ["M9", 178.580, 167.280], ["M9", 178.580, 173.280], ["M9", 178.580, 179.280], ["M9", 183.980, 167.280], ["M9", 183.980, 173.280], ["M9", 183.980, 179.280], ["M9", 221.780, 167.280], ["M9", 221.780, 173.280], ["M9", 221.780, 179.280], ["M9", 227.180, 167.280], ["M9", 227.180, 173.280], ["M9", 227.180, 179.280], ["M9", 232.580, 167.280], ["M9", 232.580, 173.280], ["M9", 232.580, 179.280], ["M9", 270.380, 167.280], ["M9", 270.380, 173.280], ["M9", 270.380, 179.280], ["M9", 275.780, 167.280], ["M9", 275.780, 173.280], ["M9", 275.780, 179.280], ["M9", 281.180, 167.280], ["M9", 281.180, 173.280], ["M9", 281.180, 179.280], ["M9", 21.980, 217.280], ["M9", 21.980, 223.280], ["M9", 21.980, 229.280], ["M9", 27.380, 217.280], ["M9", 27.380, 223.280], ["M9", 27.380, 229.280], ["M9", 32.780, 217.280], ["M9", 32.780, 223.280], ["M9", 32.780, 229.280], ["M9", 70.580, 217.280], ["M9", 70.580, 223.280], ["M9", 70.580, 229.280], ["M9", 75.980, 217.280], ["M9", 75.980, 223.280], ["M9", 75.980, 229.280], ["M9", 81.380, 217.280], ["M9", 81.380, 223.280], ["M9", 81.380, 229.280], ["M9", 119.180, 217.280], ["M9", 119.180, 223.280], ["M9", 119.180, 229.280], ["M9", 124.580, 217.280], ["M9", 124.580, 223.280], ["M9", 124.580, 229.280], ["M9", 129.980, 217.280], ["M9", 129.980, 223.280], ["M9", 129.980, 229.280], ["M9", 173.180, 217.280], ["M9", 173.180, 223.280], ["M9", 173.180, 229.280], ["M9", 178.580, 217.280], ["M9", 178.580, 223.280], ["M9", 178.580, 229.280], ["M9", 183.980, 217.280], ["M9", 183.980, 223.280], ["M9", 183.980, 229.280], ["M9", 221.780, 217.280], ["M9", 221.780, 223.280], ["M9", 221.780, 229.280], ["M9", 227.180, 217.280], ["M9", 227.180, 223.280], ["M9", 227.180, 229.280], ["M9", 232.580, 217.280], ["M9", 232.580, 223.280], ["M9", 232.580, 229.280], ["M9", 270.380, 217.280], ["M9", 270.380, 223.280], ["M9", 270.380, 229.280], ["M9", 275.780, 217.280], ["M9", 275.780, 223.280], ["M9", 275.780, 229.280], ["M9", 281.180, 217.280], ["M9", 281.180, 223.280], ["M9", 281.180, 229.280], ["M9", 21.980, 267.280], ["M9", 21.980, 273.280], ["M9", 21.980, 279.280], ["M9", 27.380, 267.280], ["M9", 27.380, 273.280], ["M9", 27.380, 279.280], ["M9", 32.780, 267.280], ["M9", 32.780, 273.280], ["M9", 32.780, 279.280], ["M9", 70.580, 267.280], ["M9", 70.580, 273.280], ["M9", 70.580, 279.280], ["M9", 75.980, 267.280], ["M9", 75.980, 273.280], ["M9", 75.980, 279.280], ["M9", 81.380, 267.280], ["M9", 81.380, 273.280], ["M9", 81.380, 279.280], ["M9", 119.180, 267.280], ["M9", 119.180, 273.280], ["M9", 119.180, 279.280], ["M9", 124.580, 267.280], ["M9", 124.580, 273.280], ["M9", 124.580, 279.280], ["M9", 129.980, 267.280], ["M9", 129.980, 273.280], ["M9", 129.980, 279.280], ["M9", 173.180, 267.280], ["M9", 173.180, 273.280], ["M9", 173.180, 279.280], ["M9", 178.580, 267.280], ["M9", 178.580, 273.280], ["M9", 178.580, 279.280], ["M9", 183.980, 267.280], ["M9", 183.980, 273.280], ["M9", 183.980, 279.280], ["M9", 221.780, 267.280], ["M9", 221.780, 273.280], ["M9", 221.780, 279.280], ["M9", 227.180, 267.280], ["M9", 227.180, 273.280], ["M9", 227.180, 279.280], ["M9", 232.580, 267.280], ["M9", 232.580, 273.280], ["M9", 232.580, 279.280], ["M9", 270.380, 267.280], ["M9", 270.380, 273.280], ["M9", 270.380, 279.280], ["M9", 275.780, 267.280], ["M9", 275.780, 273.280], ["M9", 275.780, 279.280], ["M9", 281.180, 267.280], ["M9", 281.180, 273.280], ["M9", 281.180, 279.280], ["M9", 21.980, 317.280], ["M9", 21.980, 323.280], ["M9", 21.980, 329.280], ["M9", 27.380, 317.280], ["M9", 27.380, 323.280], ["M9", 27.380, 329.280], ["M9", 32.780, 317.280], ["M9", 32.780, 323.280], ["M9", 32.780, 329.280], ["M9", 70.580, 317.280], ["M9", 70.580, 323.280], ["M9", 70.580, 329.280], ["M9", 75.980, 317.280], ["M9", 75.980, 323.280], ["M9", 75.980, 329.280], ["M9", 81.380, 317.280], ["M9", 81.380, 323.280], ["M9", 81.380, 329.280], ["M9", 119.180, 317.280], ["M9", 119.180, 323.280], ["M9", 119.180, 329.280], ["M9", 124.580, 317.280], ["M9", 124.580, 323.280], ["M9", 124.580, 329.280], ["M9", 129.980, 317.280], ["M9", 129.980, 323.280], ["M9", 129.980, 329.280], ["M9", 173.180, 317.280], ["M9", 173.180, 323.280], ["M9", 173.180, 329.280], ["M9", 178.580, 317.280], ["M9", 178.580, 323.280], ["M9", 178.580, 329.280], ["M9", 183.980, 317.280], ["M9", 183.980, 323.280], ["M9", 183.980, 329.280], ["M9", 221.780, 317.280], ["M9", 221.780, 323.280], ["M9", 221.780, 329.280], ["M9", 227.180, 317.280], ["M9", 227.180, 323.280], ["M9", 227.180, 329.280], ["M9", 232.580, 317.280], ["M9", 232.580, 323.280], ["M9", 232.580, 329.280], ["M9", 270.380, 317.280], ["M9", 270.380, 323.280], ["M9", 270.380, 329.280], ["M9", 275.780, 317.280], ["M9", 275.780, 323.280], ["M9", 275.780, 329.280], ["M9", 281.180, 317.280], ["M9", 281.180, 323.280], ["M9", 281.180, 329.280]]
sources.VSS = [["M9", 19.280, 46.560], ["M9", 19.280, 52.560], ["M9", 19.280, 58.560], ["M9", 24.680, 46.560], ["M9", 24.680, 52.560], ["M9", 24.680, 58.560], ["M9", 30.080, 46.560], ["M9", 30.080, 52.560], ["M9", 30.080, 58.560], ["M9", 73.280, 46.560], ["M9", 73.280, 52.560], ["M9", 73.280, 58.560], ["M9", 78.680, 46.560], ["M9", 78.680, 52.560], ["M9", 78.680, 58.560], ["M9", 84.080, 46.560], ["M9", 84.080, 52.560], ["M9", 84.080, 58.560], ["M9", 121.880, 46.560], ["M9", 121.880, 52.560], ["M9", 121.880, 58.560], ["M9", 127.280, 46.560], ["M9", 127.280, 52.560], ["M9", 127.280, 58.560], ["M9", 132.680, 46.560], ["M9", 132.680, 52.560], ["M9", 132.680, 58.560], ["M9", 170.480, 46.560], ["M9", 170.480, 52.560], ["M9", 170.480, 58.560], ["M9", 175.880, 46.560], ["M9", 175.880, 52.560], ["M9", 175.880, 58.560], ["M9", 181.280, 46.560], ["M9", 181.280, 52.560], ["M9", 181.280, 58.560], ["M9", 219.080, 46.560], ["M9", 219.080, 52.560], ["M9", 219.080, 58.560], ["M9", 224.480, 46.560], ["M9", 224.480, 52.560], ["M9", 224.480, 58.560], ["M9", 229.880, 46.560], ["M9", 229.880, 52.560], ["M9", 229.880, 58.560], ["M9", 273.080, 46.560], ["M9", 273.080, 52.560], ["M9", 273.080, 58.560], ["M9", 278.480, 46.560], ["M9", 278.480, 52.560], ["M9", 278.480, 58.560], ["M9", 283.880, 46.560], ["M9", 283.880, 52.560], ["M9", 283.880, 58.560], ["M9", 19.280, 96.560], ["M9", 19.280, 102.560], ["M9", 19.280, 108.560], ["M9", 24.680, 96.560], ["M9", 24.680, 102.560], ["M9", 24.680, 108.560], ["M9", 30.080, 96.560], ["M9", 30.080, 102.560], ["M9", 30.080, 108.560], ["M9", 73.280, 96.560], ["M9", 73.280, 102.560], ["M9", 73.280, 108.560], ["M9", 78.680, 96.560], ["M9", 78.680, 102.560], ["M9", 78.680, 108.560], ["M9", 84.080, 96.560], ["M9", 84.080, 102.560], ["M9", 84.080, 108.560], ["M9", 121.880, 96.560], ["M9", 121.880, 102.560], ["M9", 121.880, 108.560], ["M9", 127.280, 96.560], ["M9", 127.280, 102.560], ["M9", 127.280, 108.560], ["M9", 132.680, 96.560], ["M9", 132.680, 102.560], ["M9", 132.680, 108.560], ["M9", 170.480, 96.560], ["M9", 170.480, 102.560], ["M9", 170.480, 108.560], ["M9", 175.880, 96.560], ["M9", 175.880, 102.560], ["M9", 175.880, 108.560], ["M9", 181.280, 96.560], ["M9", 181.280, 102.560], ["M9", 181.280, 108.560], ["M9", 219.080, 96.560], ["M9", 219.080, 102.560], ["M9", 219.080, 108.560], ["M9", 224.480, 96.560], ["M9", 224.480, 102.560], ["M9", 224.480, 108.560], ["M9", 229.880, 96.560], ["M9", 229.880, 102.560], ["M9", 229.880, 108.560], ["M9", 273.080, 96.560], ["M9", 273.080, 102.560], ["M9", 273.080, 108.560], ["M9", 278.480, 96.560], ["M9", 278.480, 102.560], ["M9", 278.480, 108.560], ["M9", 283.880, 96.560], ["M9", 283.880, 102.560], ["M9", 283.880, 108.560], ["M9", 19.280, 146.560], ["M9", 19.280, 152.560], ["M9", 19.280, 158.560], ["M9", 24.680, 146.560], ["M9", 24.680, 152.560], ["M9", 24.680, 158.560], ["M9", 30.080, 146.560], ["M9", 30.080, 152.560], ["M9", 30.080, 158.560], ["M9", 73.280, 146.560], ["M9", 73.280, 152.560], ["M9", 73.280, 158.560], ["M9", 78.680, 146.560], ["M9", 78.680, 152.560], ["M9", 78.680, 158.560], ["M9", 84.080, 146.560], ["M9", 84.080, 152.560], ["M9", 84.080, 158.560], ["M9", 121.880, 146.560], ["M9", 121.880, 152.560], ["M9", 121.880, 158.560], ["M9", 127.280, 146.560], ["M9", 127.280, 152.560], ["M9", 127.280, 158.560], ["M9", 132.680, 146.560], ["M9", 132.680, 152.560], ["M9", 132.680, 158.560], ["M9", 170.480, 146.560], ["M9", 170.480, 152.560], ["M9", 170.480, 158.560], ["M9", 175.880, 146.560], ["M9", 175.880, 152.560], ["M9", 175.880, 158.560], ["M9", 181.280, 146.560], ["M9", 181.280, 152.560], ["M9", 181.280, 158.560], ["M9", 219.080, 146.560], ["M9", 219.080, 152.560], ["M9", 219.080, 158.560], ["M9", 224.480, 146.560], ["M9", 224.480, 152.560], ["M9", 224.480, 158.560], ["M9", 229.880, 146.560], ["M9", 229.880, 152.560], ["M9", 229.880, 158.560], ["M9", 273.080, 146.560], ["M9", 273.080, 152.560], ["M9", 273.080, 158.560], ["M9", 278.480, 146.560], ["M9", 278.480, 152.560], ["M9", 278.480, 158.560], ["M9", 283.880, 146.560], ["M9", 283.880, 152.560], ["M9", 283.880, 158.560], ["M9", 19.280, 196.560], ["M9", 19.280, 202.560], ["M9", 19.280, 208.560], ["M9", 24.680, 196.560], ["M9", 24.680, 202.560], ["M9", 24.680, 208.560], ["M9", 30.080, 196.560], ["M9", 30.080, 202.560], ["M9", 30.080, 208.560], ["M9", 73.280, 196.560], ["M9", 73.280, 202.560], ["M9", 73.280, 208.560], ["M9", 78.680, 196.560], ["M9", 78.680, 202.560], ["M9", 78.680, 208.560], ["M9", 84.080, 196.560], ["M9", 84.080, 202.560], ["M9", 84.080, 208.560], ["M9", 121.880, 196.560], ["M9", 121.880, 202.560], ["M9", 121.880, 208.560], ["M9", 127.280, 196.560], ["M9", 127.280, 202.560], ["M9", 127.280, 208.560], ["M9", 132.680, 196.560], ["M9", 132.680, 202.560], ["M9", 132.680, 208.560], ["M9", 170.480, 196.560], ["M9", 170.480, 202.560], ["M9", 170.480, 208.560], ["M9", 175.880, 196.560], ["M9", 175.880, 202.560], ["M9", 175.880, 208.560], ["M9", 181.280, 196.560], ["M9", 181.280, 202.560], ["M9", 181.280, 208.560], ["M9", 219.080, 196.560], ["M9", 219.080, 202.560], ["M9", 219.080, 208.560], ["M9", 224.480, 196.560], ["M9", 224.480, 202.560], ["M9", 224.480, 208.560], ["M9", 229.880, 196.560], ["M9", 229.880, 202.560], ["M9", 229.880, 208.560], ["M9", 273.080, 196.560], ["M9", 273.080, 202.560], ["M9", 273.080, 208.560], ["M9", 278.480, 196.560], ["M9", 278.480, 202.560], ["M9", 278.480, 208.560], ["M9", 283.880, 196.560], ["M9", 283.880, 202.560], ["M9", 283.880, 208.560], ["M9", 19.280, 246.560], ["M9", 19.280, 252.560], ["M9", 19.280, 258.560], ["M9", 24.680, 246.560], ["M9", 24.680, 252.560], ["M9", 24.680, 258.560], ["M9", 30.080, 246.560], ["M9", 30.080, 252.560], ["M9", 30.080, 258.560], ["M9", 73.280, 246.560], ["M9", 73.280, 252.560], ["M9", 73.280, 258.560], ["M9", 78.680, 246.560], ["M9", 78.680, 252.560], ["M9", 78.680, 258.560], ["M9", 84.080, 246.560], ["M9", 84.080, 252.560], ["M9", 84.080, 258.560], ["M9", 121.880, 246.560], ["M9", 121.880, 252.560], ["M9", 121.880, 258.560], ["M9", 127.280, 246.560], ["M9", 127.280, 252.560], ["M9", 127.280, 258.560], ["M9", 132.680, 246.560], ["M9", 132.680, 252.560], ["M9", 132.680, 258.560], ["M9", 170.480, 246.560], ["M9", 170.480, 252.560], ["M9", 170.480, 258.560], ["M9", 175.880, 246.560], ["M9", 175.880, 252.560], ["M9", 175.880, 258.560], ["M9", 181.280, 246.560], ["M9", 181.280, 252.560], ["M9", 181.280, 258.560], ["M9", 219.080, 246.560], ["M9", 219.080, 252.560], ["M9", 219.080, 258.560], ["M9", 224.480, 246.560], ["M9", 224.480, 252.560], ["M9", 224.480, 258.560], ["M9", 229.880, 246.560], ["M9", 229.880, 252.560], ["M9", 229.880, 258.560], ["M9", 273.080, 246.560], ["M9", 273.080, 252.560], ["M9", 273.080, 258.560], ["M9", 278.480, 246.560], ["M9", 278.480, 252.560], ["M9", 278.480, 258.560], ["M9", 283.880, 246.560], ["M9", 283.880, 252.560], ["M9", 283.880, 258.560], ["M9", 19.280, 296.560], ["M9", 19.280, 302.560], ["M9", 19.280, 308.560], ["M9", 24.680, 296.560], ["M9", 24.680, 302.560], ["M9", 24.680, 308.560], ["M9", 30.080, 296.560], ["M9", 30.080, 302.560], ["M9", 30.080, 308.560], ["M9", 73.280, 296.560], ["M9", 73.280, 302.560], ["M9", 73.280, 308.560], ["M9", 78.680, 296.560], ["M9", 78.680, 302.560], ["M9", 78.680, 308.560], ["M9", 84.080, 296.560], ["M9", 84.080, 302.560], ["M9", 84.080, 308.560], ["M9", 121.880, 296.560], ["M9", 121.880, 302.560], ["M9", 121.880, 308.560], ["M9", 127.280, 296.560], ["M9", 127.280, 302.560], ["M9", 127.280, 308.560], ["M9", 132.680, 296.560], ["M9", 132.680, 302.560], ["M9", 132.680, 308.560], ["M9", 170.480, 296.560], ["M9", 170.480, 302.560], ["M9", 170.480, 308.560], ["M9", 175.880, 296.560], ["M9", 175.880, 302.560], ["M9", 175.880, 308.560], ["M9", 181.280, 296.560], ["M9", 181.280, 302.560], ["M9", 181.280, 308.560], ["M9", 219.080, 296.560], ["M9", 219.080, 302.560], ["M9", 219.080, 308.560], ["M9", 224.480, 296.560], ["M9", 224.480, 302.560], ["M9", 224.480, 308.560], ["M9", 229.880, 296.560], ["M9", 229.880, 302.560], ["M9", 229.880, 308.560], ["M9", 273.080, 296.560], ["M9", 273.080, 302.560], ["M9", 273.080, 308.560], ["M9", 278.480, 296.560], ["M9", 278.480, 302.560], ["M9", 278.480, 308.560], ["M9", 283.880, 296.560], ["M9", 283.880, 302.560], ["M9", 283.880, 308.560], ["M9", 19.280, 346.560], ["M9", 19.280, 352.560], ["M9", 19.280, 358.560], ["M9", 24.680, 346.560], ["M9", 24.680, 352.560], ["M9", 24.680, 358.560], ["M9", 30.080, 346.560], ["M9", 30.080, 352.560], ["M9", 30.080, 358.560], ["M9", 73.280, 346.560], ["M9", 73.280, 352.560], ["M9", 73.280, 358.560], ["M9", 78.680, 346.560], ["M9", 78.680, 352.560], ["M9", 78.680, 358.560], ["M9", 84.080, 346.560], ["M9", 84.080, 352.560], ["M9", 84.080, 358.560], ["M9", 121.880, 346.560], ["M9", 121.880, 352.560], ["M9", 121.880, 358.560], ["M9", 127.280, 346.560], ["M9", 127.280, 352.560], ["M9", 127.280, 358.560], ["M9", 132.680, 346.560], ["M9", 132.680, 352.560], ["M9", 132.680, 358.560], ["M9", 170.480, 346.560], ["M9", 170.480, 352.560], ["M9", 170.480, 358.560], ["M9", 175.880, 346.560], ["M9", 175.880, 352.560], ["M9", 175.880, 358.560], ["M9", 181.280, 346.560], ["M9", 181.280, 352.560], ["M9", 181.280, 358.560], ["M9", 219.080, 346.560], ["M9", 219.080, 352.560], ["M9", 219.080, 358.560], ["M9", 224.480, 346.560], ["M9", 224.480, 352.560], ["M9", 224.480, 358.560], ["M9", 229.880, 346.560], ["M9", 229.880, 352.560], ["M9", 229.880, 358.560], ["M9", 273.080, 346.560], ["M9", 273.080, 352.560], ["M9", 273.080, 358.560], ["M9", 278.480, 346.560], ["M9", 278.480, 352.560], ["M9", 278.480, 358.560], ["M9", 283.880, 346.560], ["M9", 283.880, 352.560], ["M9", 283.880, 358.560]]
