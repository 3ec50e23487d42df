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
input_ns = [0.3144, 0.6872]
output_ns = [-0.2172, 0.1556]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["chain_*", "pt_*"]
modes = ["func"]
input_ns = [0.3144, 0.5922]
output_ns = [-0.2172, 0.0606]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = ["act_*", "res_*"]
modes = ["func"]
input_ns = [0.3144, 0.6872]
output_ns = [-0.2172, 0.1556]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.3378, 1.0694]
output_ns = [-0.2244, 0.5072]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# In shift one entry covers both clocks, so each bound comes from the clock that binds it: the
# larger early latency at SS (axi_clk) and the smaller late latency at FF (clk).
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3378, 4.2172]
output_ns = [-0.2172, 3.6622]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[power]
# Feed points like the tensor core's bumps, as for release 1.3's pair. make OUTLINE=long
# pair-bumps writes both lists from the routed pair's M9 straps (scripts/pair_bump_sources.py).
sources.VDD = [["M9", 21.980, 6.920], ["M9", 21.980, 12.920], ["M9", 21.980, 18.920], ["M9", 27.380, 6.920], ["M9", 27.380, 12.920], ["M9", 27.380, 18.920], ["M9", 32.780, 6.920], ["M9", 32.780, 12.920], ["M9", 32.780, 18.920], ["M9", 70.580, 6.920], ["M9", 70.580, 12.920], ["M9", 70.580, 18.920], ["M9", 75.980, 6.920], ["M9", 75.980, 12.920], ["M9", 75.980, 18.920], ["M9", 81.380, 6.920], ["M9", 81.380, 12.920], ["M9", 81.380, 18.920], ["M9", 119.180, 6.920], ["M9", 119.180, 12.920], ["M9", 119.180, 18.920], ["M9", 124.580, 6.920], ["M9", 124.580, 12.920], ["M9", 124.580, 18.920], ["M9", 129.980, 6.920], ["M9", 129.980, 12.920], ["M9", 129.980, 18.920], ["M9", 173.180, 6.920], ["M9", 173.180, 12.920], ["M9", 173.180, 18.920], ["M9", 178.580, 6.920], ["M9", 178.580, 12.920], ["M9", 178.580, 18.920], ["M9", 183.980, 6.920], ["M9", 183.980, 12.920], ["M9", 183.980, 18.920], ["M9", 221.780, 6.920], ["M9", 221.780, 12.920], ["M9", 221.780, 18.920], ["M9", 227.180, 6.920], ["M9", 227.180, 12.920], ["M9", 227.180, 18.920], ["M9", 232.580, 6.920], ["M9", 232.580, 12.920], ["M9", 232.580, 18.920], ["M9", 270.380, 6.920], ["M9", 270.380, 12.920], ["M9", 270.380, 18.920], ["M9", 275.780, 6.920], ["M9", 275.780, 12.920], ["M9", 275.780, 18.920], ["M9", 281.180, 6.920], ["M9", 281.180, 12.920], ["M9", 281.180, 18.920], ["M9", 21.980, 56.920], ["M9", 21.980, 62.920], ["M9", 21.980, 68.920], ["M9", 27.380, 56.920], ["M9", 27.380, 62.920], ["M9", 27.380, 68.920], ["M9", 32.780, 56.920], ["M9", 32.780, 62.920], ["M9", 32.780, 68.920], ["M9", 70.580, 56.920], ["M9", 70.580, 62.920], ["M9", 70.580, 68.920], ["M9", 75.980, 56.920], ["M9", 75.980, 62.920], ["M9", 75.980, 68.920], ["M9", 81.380, 56.920], ["M9", 81.380, 62.920], ["M9", 81.380, 68.920], ["M9", 119.180, 56.920], ["M9", 119.180, 62.920], ["M9", 119.180, 68.920], ["M9", 124.580, 56.920], ["M9", 124.580, 62.920], ["M9", 124.580, 68.920], ["M9", 129.980, 56.920], ["M9", 129.980, 62.920], ["M9", 129.980, 68.920], ["M9", 173.180, 56.920], ["M9", 173.180, 62.920], ["M9", 173.180, 68.920], ["M9", 178.580, 56.920], ["M9", 178.580, 62.920], ["M9", 178.580, 68.920], ["M9", 183.980, 56.920], ["M9", 183.980, 62.920], ["M9", 183.980, 68.920], ["M9", 221.780, 56.920], ["M9", 221.780, 62.920], ["M9", 221.780, 68.920], ["M9", 227.180, 56.920], ["M9", 227.180, 62.920], ["M9", 227.180, 68.920], ["M9", 232.580, 56.920], ["M9", 232.580, 62.920], ["M9", 232.580, 68.920], ["M9", 270.380, 56.920], ["M9", 270.380, 62.920], ["M9", 270.380, 68.920], ["M9", 275.780, 56.920], ["M9", 275.780, 62.920], ["M9", 275.780, 68.920], ["M9", 281.180, 56.920], ["M9", 281.180, 62.920], ["M9", 281.180, 68.920], ["M9", 21.980, 106.920], ["M9", 21.980, 112.920], ["M9", 21.980, 118.920], ["M9", 27.380, 106.920], ["M9", 27.380, 112.920], ["M9", 27.380, 118.920], ["M9", 32.780, 106.920], ["M9", 32.780, 112.920], ["M9", 32.780, 118.920], ["M9", 70.580, 106.920], ["M9", 70.580, 112.920], ["M9", 70.580, 118.920], ["M9", 75.980, 106.920], ["M9", 75.980, 112.920], ["M9", 75.980, 118.920], ["M9", 81.380, 106.920], ["M9", 81.380, 112.920], ["M9", 81.380, 118.920], ["M9", 119.180, 106.920], ["M9", 119.180, 112.920], ["M9", 119.180, 118.920], ["M9", 124.580, 106.920], ["M9", 124.580, 112.920], ["M9", 124.580, 118.920], ["M9", 129.980, 106.920], ["M9", 129.980, 112.920], ["M9", 129.980, 118.920], ["M9", 173.180, 106.920], ["M9", 173.180, 112.920], ["M9", 173.180, 118.920], ["M9", 178.580, 106.920], ["M9", 178.580, 112.920], ["M9", 178.580, 118.920], ["M9", 183.980, 106.920], ["M9", 183.980, 112.920], ["M9", 183.980, 118.920], ["M9", 221.780, 106.920], ["M9", 221.780, 112.920], ["M9", 221.780, 118.920], ["M9", 227.180, 106.920], ["M9", 227.180, 112.920], ["M9", 227.180, 118.920], ["M9", 232.580, 106.920], ["M9", 232.580, 112.920], ["M9", 232.580, 118.920], ["M9", 270.380, 106.920], ["M9", 270.380, 112.920], ["M9", 270.380, 118.920], ["M9", 275.780, 106.920], ["M9", 275.780, 112.920], ["M9", 275.780, 118.920], ["M9", 281.180, 106.920], ["M9", 281.180, 112.920], ["M9", 281.180, 118.920], ["M9", 21.980, 156.920], ["M9", 21.980, 162.920], ["M9", 21.980, 168.920], ["M9", 27.380, 156.920], ["M9", 27.380, 162.920], ["M9", 27.380, 168.920], ["M9", 32.780, 156.920], ["M9", 32.780, 162.920], ["M9", 32.780, 168.920], ["M9", 70.580, 156.920], ["M9", 70.580, 162.920], ["M9", 70.580, 168.920], ["M9", 75.980, 156.920], ["M9", 75.980, 162.920], ["M9", 75.980, 168.920], ["M9", 81.380, 156.920], ["M9", 81.380, 162.920], ["M9", 81.380, 168.920], ["M9", 119.180, 156.920], ["M9", 119.180, 162.920], ["M9", 119.180, 168.920], ["M9", 124.580, 156.920], ["M9", 124.580, 162.920], ["M9", 124.580, 168.920], ["M9", 129.980, 156.920], ["M9", 129.980, 162.920], ["M9", 129.980, 168.920], ["M9", 173.180, 156.920], ["M9", 173.180, 162.920], ["M9", 173.180, 168.920], ["M9", 178.580, 156.920], ["M9", 178.580, 162.920], ["M9", 178.580, 168.920], ["M9", 183.980, 156.920], ["M9", 183.980, 162.920], ["M9", 183.980, 168.920], ["M9", 221.780, 156.920], ["M9", 221.780, 162.920], ["M9", 221.780, 168.920], ["M9", 227.180, 156.920], ["M9", 227.180, 162.920], ["M9", 227.180, 168.920], ["M9", 232.580, 156.920], ["M9", 232.580, 162.920], ["M9", 232.580, 168.920], ["M9", 270.380, 156.920], ["M9", 270.380, 162.920], ["M9", 270.380, 168.920], ["M9", 275.780, 156.920], ["M9", 275.780, 162.920], ["M9", 275.780, 168.920], ["M9", 281.180, 156.920], ["M9", 281.180, 162.920], ["M9", 281.180, 168.920], ["M9", 21.980, 206.920], ["M9", 21.980, 212.920], ["M9", 21.980, 218.920], ["M9", 27.380, 206.920], ["M9", 27.380, 212.920], ["M9", 27.380, 218.920], ["M9", 32.780, 206.920], ["M9", 32.780, 212.920], ["M9", 32.780, 218.920], ["M9", 70.580, 206.920], ["M9", 70.580, 212.920], ["M9", 70.580, 218.920], ["M9", 75.980, 206.920], ["M9", 75.980, 212.920], ["M9", 75.980, 218.920], ["M9", 81.380, 206.920], ["M9", 81.380, 212.920], ["M9", 81.380, 218.920], ["M9", 119.180, 206.920], ["M9", 119.180, 212.920], ["M9", 119.180, 218.920], ["M9", 124.580, 206.920], ["M9", 124.580, 212.920], ["M9", 124.580, 218.920], ["M9", 129.980, 206.920], ["M9", 129.980, 212.920], ["M9", 129.980, 218.920], ["M9", 173.180, 206.920], ["M9", 173.180, 212.920], ["M9", 173.180, 218.920], ["M9", 178.580, 206.920], ["M9", 178.580, 212.920], ["M9", 178.580, 218.920], ["M9", 183.980, 206.920], ["M9", 183.980, 212.920], ["M9", 183.980, 218.920], ["M9", 221.780, 206.920], ["M9", 221.780, 212.920], ["M9", 221.780, 218.920], ["M9", 227.180, 206.920], ["M9", 227.180, 212.920], ["M9", 227.180, 218.920], ["M9", 232.580, 206.920], ["M9", 232.580, 212.920], ["M9", 232.580, 218.920], ["M9", 270.380, 206.920], ["M9", 270.380, 212.920], ["M9", 270.380, 218.920], ["M9", 275.780, 206.920], ["M9", 275.780, 212.920], ["M9", 275.780, 218.920], ["M9", 281.180, 206.920], ["M9", 281.180, 212.920], ["M9", 281.180, 218.920], ["M9", 21.980, 256.920], ["M9", 21.980, 262.920], ["M9", 21.980, 268.920], ["M9", 27.380, 256.920], ["M9", 27.380, 262.920], ["M9", 27.380, 268.920], ["M9", 32.780, 256.920], ["M9", 32.780, 262.920], ["M9", 32.780, 268.920], ["M9", 70.580, 256.920], ["M9", 70.580, 262.920], ["M9", 70.580, 268.920], ["M9", 75.980, 256.920], ["M9", 75.980, 262.920], ["M9", 75.980, 268.920], ["M9", 81.380, 256.920], ["M9", 81.380, 262.920], ["M9", 81.380, 268.920], ["M9", 119.180, 256.920], ["M9", 119.180, 262.920], ["M9", 119.180, 268.920], ["M9", 124.580, 256.920], ["M9", 124.580, 262.920], ["M9", 124.580, 268.920], ["M9", 129.980, 256.920], ["M9", 129.980, 262.920], ["M9", 129.980, 268.920], ["M9", 173.180, 256.920], ["M9", 173.180, 262.920], ["M9", 173.180, 268.920], ["M9", 178.580, 256.920], ["M9", 178.580, 262.920], ["M9", 178.580, 268.920], ["M9", 183.980, 256.920], ["M9", 183.980, 262.920], ["M9", 183.980, 268.920], ["M9", 221.780, 256.920], ["M9", 221.780, 262.920], ["M9", 221.780, 268.920], ["M9", 227.180, 256.920], ["M9", 227.180, 262.920], ["M9", 227.180, 268.920], ["M9", 232.580, 256.920], ["M9", 232.580, 262.920], ["M9", 232.580, 268.920], ["M9", 270.380, 256.920], ["M9", 270.380, 262.920], ["M9", 270.380, 268.920], ["M9", 275.780, 256.920], ["M9", 275.780, 262.920], ["M9", 275.780, 268.920], ["M9", 281.180, 256.920], ["M9", 281.180, 262.920], ["M9", 281.180, 268.920], ["M9", 21.980, 306.920], ["M9", 21.980, 312.920], ["M9", 21.980, 318.920], ["M9", 27.380, 306.920], ["M9", 27.380, 312.920], ["M9", 27.380, 318.920], ["M9", 32.780, 306.920], ["M9", 32.780, 312.920], ["M9", 32.780, 318.920], ["M9", 70.580, 306.920], ["M9", 70.580, 312.920], ["M9", 70.580, 318.920], ["M9", 75.980, 306.920], ["M9", 75.980, 312.920], ["M9", 75.980, 318.920], ["M9", 81.380, 306.920], ["M9", 81.380, 312.920], ["M9", 81.380, 318.920], ["M9", 119.180, 306.920], ["M9", 119.180, 312.920], ["M9", 119.180, 318.920], ["M9", 124.580, 306.920], ["M9", 124.580, 312.920], ["M9", 124.580, 318.920], ["M9", 129.980, 306.920], ["M9", 129.980, 312.920], ["M9", 129.980, 318.920], ["M9", 173.180, 306.920], ["M9", 173.180, 312.920], ["M9", 173.180, 318.920], ["M9", 178.580, 306.920], ["M9", 178.580, 312.920], ["M9", 178.580, 318.920], ["M9", 183.980, 306.920], ["M9", 183.980, 312.920], ["M9", 183.980, 318.920], ["M9", 221.780, 306.920], ["M9", 221.780, 312.920], ["M9", 221.780, 318.920], ["M9", 227.180, 306.920], ["M9", 227.180, 312.920], ["M9", 227.180, 318.920], ["M9", 232.580, 306.920], ["M9", 232.580, 312.920], ["M9", 232.580, 318.920], ["M9", 270.380, 306.920], ["M9", 270.380, 312.920], ["M9", 270.380, 318.920], ["M9", 275.780, 306.920], ["M9", 275.780, 312.920], ["M9", 275.780, 318.920], ["M9", 281.180, 306.920], ["M9", 281.180, 312.920], ["M9", 281.180, 318.920], ["M9", 21.980, 356.920], ["M9", 21.980, 362.920], ["M9", 21.980, 368.920], ["M9", 27.380, 356.920], ["M9", 27.380, 362.920], ["M9", 27.380, 368.920], ["M9", 32.780, 356.920], ["M9", 32.780, 362.920], ["M9", 32.780, 368.920], ["M9", 70.580, 356.920], ["M9", 70.580, 362.920], ["M9", 70.580, 368.920], ["M9", 75.980, 356.920], ["M9", 75.980, 362.920], ["M9", 75.980, 368.920], ["M9", 81.380, 356.920], ["M9", 81.380, 362.920], ["M9", 81.380, 368.920], ["M9", 119.180, 356.920], ["M9", 119.180, 362.920], ["M9", 119.180, 368.920], ["M9", 124.580, 356.920], ["M9", 124.580, 362.920], ["M9", 124.580, 368.920], ["M9", 129.980, 356.920], ["M9", 129.980, 362.920], ["M9", 129.980, 368.920], ["M9", 173.180, 356.920], ["M9", 173.180, 362.920], ["M9", 173.180, 368.920], ["M9", 178.580, 356.920], ["M9", 178.580, 362.920], ["M9", 178.580, 368.920], ["M9", 183.980, 356.920], ["M9", 183.980, 362.920], ["M9", 183.980, 368.920], ["M9", 221.780, 356.920], ["M9", 221.780, 362.920], ["M9", 221.780, 368.920], ["M9", 227.180, 356.920], ["M9", 227.180, 362.920], ["M9", 227.180, 368.920], ["M9", 232.580, 356.920], ["M9", 232.580, 362.920], ["M9", 232.580, 368.920], ["M9", 270.380, 356.920], ["M9", 270.380, 362.920], ["M9", 270.380, 368.920], ["M9", 275.780, 356.920], ["M9", 275.780, 362.920], ["M9", 275.780, 368.920], ["M9", 281.180, 356.920], ["M9", 281.180, 362.920], ["M9", 281.180, 368.920]]
sources.VSS = [["M9", 19.280, 31.920], ["M9", 19.280, 37.920], ["M9", 19.280, 43.920], ["M9", 24.680, 31.920], ["M9", 24.680, 37.920], ["M9", 24.680, 43.920], ["M9", 30.080, 31.920], ["M9", 30.080, 37.920], ["M9", 30.080, 43.920], ["M9", 73.280, 31.920], ["M9", 73.280, 37.920], ["M9", 73.280, 43.920], ["M9", 78.680, 31.920], ["M9", 78.680, 37.920], ["M9", 78.680, 43.920], ["M9", 84.080, 31.920], ["M9", 84.080, 37.920], ["M9", 84.080, 43.920], ["M9", 121.880, 31.920], ["M9", 121.880, 37.920], ["M9", 121.880, 43.920], ["M9", 127.280, 31.920], ["M9", 127.280, 37.920], ["M9", 127.280, 43.920], ["M9", 132.680, 31.920], ["M9", 132.680, 37.920], ["M9", 132.680, 43.920], ["M9", 170.480, 31.920], ["M9", 170.480, 37.920], ["M9", 170.480, 43.920], ["M9", 175.880, 31.920], ["M9", 175.880, 37.920], ["M9", 175.880, 43.920], ["M9", 181.280, 31.920], ["M9", 181.280, 37.920], ["M9", 181.280, 43.920], ["M9", 219.080, 31.920], ["M9", 219.080, 37.920], ["M9", 219.080, 43.920], ["M9", 224.480, 31.920], ["M9", 224.480, 37.920], ["M9", 224.480, 43.920], ["M9", 229.880, 31.920], ["M9", 229.880, 37.920], ["M9", 229.880, 43.920], ["M9", 273.080, 31.920], ["M9", 273.080, 37.920], ["M9", 273.080, 43.920], ["M9", 278.480, 31.920], ["M9", 278.480, 37.920], ["M9", 278.480, 43.920], ["M9", 283.880, 31.920], ["M9", 283.880, 37.920], ["M9", 283.880, 43.920], ["M9", 19.280, 81.920], ["M9", 19.280, 87.920], ["M9", 19.280, 93.920], ["M9", 24.680, 81.920], ["M9", 24.680, 87.920], ["M9", 24.680, 93.920], ["M9", 30.080, 81.920], ["M9", 30.080, 87.920], ["M9", 30.080, 93.920], ["M9", 73.280, 81.920], ["M9", 73.280, 87.920], ["M9", 73.280, 93.920], ["M9", 78.680, 81.920], ["M9", 78.680, 87.920], ["M9", 78.680, 93.920], ["M9", 84.080, 81.920], ["M9", 84.080, 87.920], ["M9", 84.080, 93.920], ["M9", 121.880, 81.920], ["M9", 121.880, 87.920], ["M9", 121.880, 93.920], ["M9", 127.280, 81.920], ["M9", 127.280, 87.920], ["M9", 127.280, 93.920], ["M9", 132.680, 81.920], ["M9", 132.680, 87.920], ["M9", 132.680, 93.920], ["M9", 170.480, 81.920], ["M9", 170.480, 87.920], ["M9", 170.480, 93.920], ["M9", 175.880, 81.920], ["M9", 175.880, 87.920], ["M9", 175.880, 93.920], ["M9", 181.280, 81.920], ["M9", 181.280, 87.920], ["M9", 181.280, 93.920], ["M9", 219.080, 81.920], ["M9", 219.080, 87.920], ["M9", 219.080, 93.920], ["M9", 224.480, 81.920], ["M9", 224.480, 87.920], ["M9", 224.480, 93.920], ["M9", 229.880, 81.920], ["M9", 229.880, 87.920], ["M9", 229.880, 93.920], ["M9", 273.080, 81.920], ["M9", 273.080, 87.920], ["M9", 273.080, 93.920], ["M9", 278.480, 81.920], ["M9", 278.480, 87.920], ["M9", 278.480, 93.920], ["M9", 283.880, 81.920], ["M9", 283.880, 87.920], ["M9", 283.880, 93.920], ["M9", 19.280, 131.920], ["M9", 19.280, 137.920], ["M9", 19.280, 143.920], ["M9", 24.680, 131.920], ["M9", 24.680, 137.920], ["M9", 24.680, 143.920], ["M9", 30.080, 131.920], ["M9", 30.080, 137.920], ["M9", 30.080, 143.920], ["M9", 73.280, 131.920], ["M9", 73.280, 137.920], ["M9", 73.280, 143.920], ["M9", 78.680, 131.920], ["M9", 78.680, 137.920], ["M9", 78.680, 143.920], ["M9", 84.080, 131.920], ["M9", 84.080, 137.920], ["M9", 84.080, 143.920], ["M9", 121.880, 131.920], ["M9", 121.880, 137.920], ["M9", 121.880, 143.920], ["M9", 127.280, 131.920], ["M9", 127.280, 137.920], ["M9", 127.280, 143.920], ["M9", 132.680, 131.920], ["M9", 132.680, 137.920], ["M9", 132.680, 143.920], ["M9", 170.480, 131.920], ["M9", 170.480, 137.920], ["M9", 170.480, 143.920], ["M9", 175.880, 131.920], ["M9", 175.880, 137.920], ["M9", 175.880, 143.920], ["M9", 181.280, 131.920], ["M9", 181.280, 137.920], ["M9", 181.280, 143.920], ["M9", 219.080, 131.920], ["M9", 219.080, 137.920], ["M9", 219.080, 143.920], ["M9", 224.480, 131.920], ["M9", 224.480, 137.920], ["M9", 224.480, 143.920], ["M9", 229.880, 131.920], ["M9", 229.880, 137.920], ["M9", 229.880, 143.920], ["M9", 273.080, 131.920], ["M9", 273.080, 137.920], ["M9", 273.080, 143.920], ["M9", 278.480, 131.920], ["M9", 278.480, 137.920], ["M9", 278.480, 143.920], ["M9", 283.880, 131.920], ["M9", 283.880, 137.920], ["M9", 283.880, 143.920], ["M9", 19.280, 181.920], ["M9", 19.280, 187.920], ["M9", 19.280, 193.920], ["M9", 24.680, 181.920], ["M9", 24.680, 187.920], ["M9", 24.680, 193.920], ["M9", 30.080, 181.920], ["M9", 30.080, 187.920], ["M9", 30.080, 193.920], ["M9", 73.280, 181.920], ["M9", 73.280, 187.920], ["M9", 73.280, 193.920], ["M9", 78.680, 181.920], ["M9", 78.680, 187.920], ["M9", 78.680, 193.920], ["M9", 84.080, 181.920], ["M9", 84.080, 187.920], ["M9", 84.080, 193.920], ["M9", 121.880, 181.920], ["M9", 121.880, 187.920], ["M9", 121.880, 193.920], ["M9", 127.280, 181.920], ["M9", 127.280, 187.920], ["M9", 127.280, 193.920], ["M9", 132.680, 181.920], ["M9", 132.680, 187.920], ["M9", 132.680, 193.920], ["M9", 170.480, 181.920], ["M9", 170.480, 187.920], ["M9", 170.480, 193.920], ["M9", 175.880, 181.920], ["M9", 175.880, 187.920], ["M9", 175.880, 193.920], ["M9", 181.280, 181.920], ["M9", 181.280, 187.920], ["M9", 181.280, 193.920], ["M9", 219.080, 181.920], ["M9", 219.080, 187.920], ["M9", 219.080, 193.920], ["M9", 224.480, 181.920], ["M9", 224.480, 187.920], ["M9", 224.480, 193.920], ["M9", 229.880, 181.920], ["M9", 229.880, 187.920], ["M9", 229.880, 193.920], ["M9", 273.080, 181.920], ["M9", 273.080, 187.920], ["M9", 273.080, 193.920], ["M9", 278.480, 181.920], ["M9", 278.480, 187.920], ["M9", 278.480, 193.920], ["M9", 283.880, 181.920], ["M9", 283.880, 187.920], ["M9", 283.880, 193.920], ["M9", 19.280, 231.920], ["M9", 19.280, 237.920], ["M9", 19.280, 243.920], ["M9", 24.680, 231.920], ["M9", 24.680, 237.920], ["M9", 24.680, 243.920], ["M9", 30.080, 231.920], ["M9", 30.080, 237.920], ["M9", 30.080, 243.920], ["M9", 73.280, 231.920], ["M9", 73.280, 237.920], ["M9", 73.280, 243.920], ["M9", 78.680, 231.920], ["M9", 78.680, 237.920], ["M9", 78.680, 243.920], ["M9", 84.080, 231.920], ["M9", 84.080, 237.920], ["M9", 84.080, 243.920], ["M9", 121.880, 231.920], ["M9", 121.880, 237.920], ["M9", 121.880, 243.920], ["M9", 127.280, 231.920], ["M9", 127.280, 237.920], ["M9", 127.280, 243.920], ["M9", 132.680, 231.920], ["M9", 132.680, 237.920], ["M9", 132.680, 243.920], ["M9", 170.480, 231.920], ["M9", 170.480, 237.920], ["M9", 170.480, 243.920], ["M9", 175.880, 231.920], ["M9", 175.880, 237.920], ["M9", 175.880, 243.920], ["M9", 181.280, 231.920], ["M9", 181.280, 237.920], ["M9", 181.280, 243.920], ["M9", 219.080, 231.920], ["M9", 219.080, 237.920], ["M9", 219.080, 243.920], ["M9", 224.480, 231.920], ["M9", 224.480, 237.920], ["M9", 224.480, 243.920], ["M9", 229.880, 231.920], ["M9", 229.880, 237.920], ["M9", 229.880, 243.920], ["M9", 273.080, 231.920], ["M9", 273.080, 237.920], ["M9", 273.080, 243.920], ["M9", 278.480, 231.920], ["M9", 278.480, 237.920], ["M9", 278.480, 243.920], ["M9", 283.880, 231.920], ["M9", 283.880, 237.920], ["M9", 283.880, 243.920], ["M9", 19.280, 281.920], ["M9", 19.280, 287.920], ["M9", 19.280, 293.920], ["M9", 24.680, 281.920], ["M9", 24.680, 287.920], ["M9", 24.680, 293.920], ["M9", 30.080, 281.920], ["M9", 30.080, 287.920], ["M9", 30.080, 293.920], ["M9", 73.280, 281.920], ["M9", 73.280, 287.920], ["M9", 73.280, 293.920], ["M9", 78.680, 281.920], ["M9", 78.680, 287.920], ["M9", 78.680, 293.920], ["M9", 84.080, 281.920], ["M9", 84.080, 287.920], ["M9", 84.080, 293.920], ["M9", 121.880, 281.920], ["M9", 121.880, 287.920], ["M9", 121.880, 293.920], ["M9", 127.280, 281.920], ["M9", 127.280, 287.920], ["M9", 127.280, 293.920], ["M9", 132.680, 281.920], ["M9", 132.680, 287.920], ["M9", 132.680, 293.920], ["M9", 170.480, 281.920], ["M9", 170.480, 287.920], ["M9", 170.480, 293.920], ["M9", 175.880, 281.920], ["M9", 175.880, 287.920], ["M9", 175.880, 293.920], ["M9", 181.280, 281.920], ["M9", 181.280, 287.920], ["M9", 181.280, 293.920], ["M9", 219.080, 281.920], ["M9", 219.080, 287.920], ["M9", 219.080, 293.920], ["M9", 224.480, 281.920], ["M9", 224.480, 287.920], ["M9", 224.480, 293.920], ["M9", 229.880, 281.920], ["M9", 229.880, 287.920], ["M9", 229.880, 293.920], ["M9", 273.080, 281.920], ["M9", 273.080, 287.920], ["M9", 273.080, 293.920], ["M9", 278.480, 281.920], ["M9", 278.480, 287.920], ["M9", 278.480, 293.920], ["M9", 283.880, 281.920], ["M9", 283.880, 287.920], ["M9", 283.880, 293.920], ["M9", 19.280, 331.920], ["M9", 19.280, 337.920], ["M9", 19.280, 343.920], ["M9", 24.680, 331.920], ["M9", 24.680, 337.920], ["M9", 24.680, 343.920], ["M9", 30.080, 331.920], ["M9", 30.080, 337.920], ["M9", 30.080, 343.920], ["M9", 73.280, 331.920], ["M9", 73.280, 337.920], ["M9", 73.280, 343.920], ["M9", 78.680, 331.920], ["M9", 78.680, 337.920], ["M9", 78.680, 343.920], ["M9", 84.080, 331.920], ["M9", 84.080, 337.920], ["M9", 84.080, 343.920], ["M9", 121.880, 331.920], ["M9", 121.880, 337.920], ["M9", 121.880, 343.920], ["M9", 127.280, 331.920], ["M9", 127.280, 337.920], ["M9", 127.280, 343.920], ["M9", 132.680, 331.920], ["M9", 132.680, 337.920], ["M9", 132.680, 343.920], ["M9", 170.480, 331.920], ["M9", 170.480, 337.920], ["M9", 170.480, 343.920], ["M9", 175.880, 331.920], ["M9", 175.880, 337.920], ["M9", 175.880, 343.920], ["M9", 181.280, 331.920], ["M9", 181.280, 337.920], ["M9", 181.280, 343.920], ["M9", 219.080, 331.920], ["M9", 219.080, 337.920], ["M9", 219.080, 343.920], ["M9", 224.480, 331.920], ["M9", 224.480, 337.920], ["M9", 224.480, 343.920], ["M9", 229.880, 331.920], ["M9", 229.880, 337.920], ["M9", 229.880, 343.920], ["M9", 273.080, 331.920], ["M9", 273.080, 337.920], ["M9", 273.080, 343.920], ["M9", 278.480, 331.920], ["M9", 278.480, 337.920], ["M9", 278.480, 343.920], ["M9", 283.880, 331.920], ["M9", 283.880, 337.920], ["M9", 283.880, 343.920]]
