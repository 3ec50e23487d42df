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
sources.VDD = [["M9", 48.980, 6.920], ["M9", 48.980, 12.920], ["M9", 48.980, 18.920], ["M9", 54.380, 6.920], ["M9", 54.380, 12.920], ["M9", 54.380, 18.920], ["M9", 59.780, 6.920], ["M9", 59.780, 12.920], ["M9", 59.780, 18.920], ["M9", 97.580, 6.920], ["M9", 97.580, 12.920], ["M9", 97.580, 18.920], ["M9", 102.980, 6.920], ["M9", 102.980, 12.920], ["M9", 102.980, 18.920], ["M9", 108.380, 6.920], ["M9", 108.380, 12.920], ["M9", 108.380, 18.920], ["M9", 146.180, 6.920], ["M9", 146.180, 12.920], ["M9", 146.180, 18.920], ["M9", 151.580, 6.920], ["M9", 151.580, 12.920], ["M9", 151.580, 18.920], ["M9", 156.980, 6.920], ["M9", 156.980, 12.920], ["M9", 156.980, 18.920], ["M9", 194.780, 6.920], ["M9", 194.780, 12.920], ["M9", 194.780, 18.920], ["M9", 200.180, 6.920], ["M9", 200.180, 12.920], ["M9", 200.180, 18.920], ["M9", 205.580, 6.920], ["M9", 205.580, 12.920], ["M9", 205.580, 18.920], ["M9", 248.780, 6.920], ["M9", 248.780, 12.920], ["M9", 248.780, 18.920], ["M9", 254.180, 6.920], ["M9", 254.180, 12.920], ["M9", 254.180, 18.920], ["M9", 259.580, 6.920], ["M9", 259.580, 12.920], ["M9", 259.580, 18.920], ["M9", 48.980, 56.920], ["M9", 48.980, 62.920], ["M9", 48.980, 68.920], ["M9", 54.380, 56.920], ["M9", 54.380, 62.920], ["M9", 54.380, 68.920], ["M9", 59.780, 56.920], ["M9", 59.780, 62.920], ["M9", 59.780, 68.920], ["M9", 97.580, 56.920], ["M9", 97.580, 62.920], ["M9", 97.580, 68.920], ["M9", 102.980, 56.920], ["M9", 102.980, 62.920], ["M9", 102.980, 68.920], ["M9", 108.380, 56.920], ["M9", 108.380, 62.920], ["M9", 108.380, 68.920], ["M9", 146.180, 56.920], ["M9", 146.180, 62.920], ["M9", 146.180, 68.920], ["M9", 151.580, 56.920], ["M9", 151.580, 62.920], ["M9", 151.580, 68.920], ["M9", 156.980, 56.920], ["M9", 156.980, 62.920], ["M9", 156.980, 68.920], ["M9", 194.780, 56.920], ["M9", 194.780, 62.920], ["M9", 194.780, 68.920], ["M9", 200.180, 56.920], ["M9", 200.180, 62.920], ["M9", 200.180, 68.920], ["M9", 205.580, 56.920], ["M9", 205.580, 62.920], ["M9", 205.580, 68.920], ["M9", 248.780, 56.920], ["M9", 248.780, 62.920], ["M9", 248.780, 68.920], ["M9", 254.180, 56.920], ["M9", 254.180, 62.920], ["M9", 254.180, 68.920], ["M9", 259.580, 56.920], ["M9", 259.580, 62.920], ["M9", 259.580, 68.920], ["M9", 48.980, 106.920], ["M9", 48.980, 112.920], ["M9", 48.980, 118.920], ["M9", 54.380, 106.920], ["M9", 54.380, 112.920], ["M9", 54.380, 118.920], ["M9", 59.780, 106.920], ["M9", 59.780, 112.920], ["M9", 59.780, 118.920], ["M9", 97.580, 106.920], ["M9", 97.580, 112.920], ["M9", 97.580, 118.920], ["M9", 102.980, 106.920], ["M9", 102.980, 112.920], ["M9", 102.980, 118.920], ["M9", 108.380, 106.920], ["M9", 108.380, 112.920], ["M9", 108.380, 118.920], ["M9", 146.180, 106.920], ["M9", 146.180, 112.920], ["M9", 146.180, 118.920], ["M9", 151.580, 106.920], ["M9", 151.580, 112.920], ["M9", 151.580, 118.920], ["M9", 156.980, 106.920], ["M9", 156.980, 112.920], ["M9", 156.980, 118.920], ["M9", 194.780, 106.920], ["M9", 194.780, 112.920], ["M9", 194.780, 118.920], ["M9", 200.180, 106.920], ["M9", 200.180, 112.920], ["M9", 200.180, 118.920], ["M9", 205.580, 106.920], ["M9", 205.580, 112.920], ["M9", 205.580, 118.920], ["M9", 248.780, 106.920], ["M9", 248.780, 112.920], ["M9", 248.780, 118.920], ["M9", 254.180, 106.920], ["M9", 254.180, 112.920], ["M9", 254.180, 118.920], ["M9", 259.580, 106.920], ["M9", 259.580, 112.920], ["M9", 259.580, 118.920], ["M9", 48.980, 156.920], ["M9", 48.980, 162.920], ["M9", 48.980, 168.920], ["M9", 54.380, 156.920], ["M9", 54.380, 162.920], ["M9", 54.380, 168.920], ["M9", 59.780, 156.920], ["M9", 59.780, 162.920], ["M9", 59.780, 168.920], ["M9", 97.580, 156.920], ["M9", 97.580, 162.920], ["M9", 97.580, 168.920], ["M9", 102.980, 156.920], ["M9", 102.980, 162.920], ["M9", 102.980, 168.920], ["M9", 108.380, 156.920], ["M9", 108.380, 162.920], ["M9", 108.380, 168.920], ["M9", 146.180, 156.920], ["M9", 146.180, 162.920], ["M9", 146.180, 168.920], ["M9", 151.580, 156.920], ["M9", 151.580, 162.920], ["M9", 151.580, 168.920], ["M9", 156.980, 156.920], ["M9", 156.980, 162.920], ["M9", 156.980, 168.920], ["M9", 194.780, 156.920], ["M9", 194.780, 162.920], ["M9", 194.780, 168.920], ["M9", 200.180, 156.920], ["M9", 200.180, 162.920], ["M9", 200.180, 168.920], ["M9", 205.580, 156.920], ["M9", 205.580, 162.920], ["M9", 205.580, 168.920], ["M9", 248.780, 156.920], ["M9", 248.780, 162.920], ["M9", 248.780, 168.920], ["M9", 254.180, 156.920], ["M9", 254.180, 162.920], ["M9", 254.180, 168.920], ["M9", 259.580, 156.920], ["M9", 259.580, 162.920], ["M9", 259.580, 168.920], ["M9", 48.980, 206.920], ["M9", 48.980, 212.920], ["M9", 48.980, 218.920], ["M9", 54.380, 206.920], ["M9", 54.380, 212.920], ["M9", 54.380, 218.920], ["M9", 59.780, 206.920], ["M9", 59.780, 212.920], ["M9", 59.780, 218.920], ["M9", 97.580, 206.920], ["M9", 97.580, 212.920], ["M9", 97.580, 218.920], ["M9", 102.980, 206.920], ["M9", 102.980, 212.920], ["M9", 102.980, 218.920], ["M9", 108.380, 206.920], ["M9", 108.380, 212.920], ["M9", 108.380, 218.920], ["M9", 146.180, 206.920], ["M9", 146.180, 212.920], ["M9", 146.180, 218.920], ["M9", 151.580, 206.920], ["M9", 151.580, 212.920], ["M9", 151.580, 218.920], ["M9", 156.980, 206.920], ["M9", 156.980, 212.920], ["M9", 156.980, 218.920], ["M9", 194.780, 206.920], ["M9", 194.780, 212.920], ["M9", 194.780, 218.920], ["M9", 200.180, 206.920], ["M9", 200.180, 212.920], ["M9", 200.180, 218.920], ["M9", 205.580, 206.920], ["M9", 205.580, 212.920], ["M9", 205.580, 218.920], ["M9", 248.780, 206.920], ["M9", 248.780, 212.920], ["M9", 248.780, 218.920], ["M9", 254.180, 206.920], ["M9", 254.180, 212.920], ["M9", 254.180, 218.920], ["M9", 259.580, 206.920], ["M9", 259.580, 212.920], ["M9", 259.580, 218.920], ["M9", 48.980, 256.920], ["M9", 48.980, 262.920], ["M9", 48.980, 268.920], ["M9", 54.380, 256.920], ["M9", 54.380, 262.920], ["M9", 54.380, 268.920], ["M9", 59.780, 256.920], ["M9", 59.780, 262.920], ["M9", 59.780, 268.920], ["M9", 97.580, 256.920], ["M9", 97.580, 262.920], ["M9", 97.580, 268.920], ["M9", 102.980, 256.920], ["M9", 102.980, 262.920], ["M9", 102.980, 268.920], ["M9", 108.380, 256.920], ["M9", 108.380, 262.920], ["M9", 108.380, 268.920], ["M9", 146.180, 256.920], ["M9", 146.180, 262.920], ["M9", 146.180, 268.920], ["M9", 151.580, 256.920], ["M9", 151.580, 262.920], ["M9", 151.580, 268.920], ["M9", 156.980, 256.920], ["M9", 156.980, 262.920], ["M9", 156.980, 268.920], ["M9", 194.780, 256.920], ["M9", 194.780, 262.920], ["M9", 194.780, 268.920], ["M9", 200.180, 256.920], ["M9", 200.180, 262.920], ["M9", 200.180, 268.920], ["M9", 205.580, 256.920], ["M9", 205.580, 262.920], ["M9", 205.580, 268.920], ["M9", 248.780, 256.920], ["M9", 248.780, 262.920], ["M9", 248.780, 268.920], ["M9", 254.180, 256.920], ["M9", 254.180, 262.920], ["M9", 254.180, 268.920], ["M9", 259.580, 256.920], ["M9", 259.580, 262.920], ["M9", 259.580, 268.920], ["M9", 48.980, 306.920], ["M9", 48.980, 312.920], ["M9", 48.980, 318.920], ["M9", 54.380, 306.920], ["M9", 54.380, 312.920], ["M9", 54.380, 318.920], ["M9", 59.780, 306.920], ["M9", 59.780, 312.920], ["M9", 59.780, 318.920], ["M9", 97.580, 306.920], ["M9", 97.580, 312.920], ["M9", 97.580, 318.920], ["M9", 102.980, 306.920], ["M9", 102.980, 312.920], ["M9", 102.980, 318.920], ["M9", 108.380, 306.920], ["M9", 108.380, 312.920], ["M9", 108.380, 318.920], ["M9", 146.180, 306.920], ["M9", 146.180, 312.920], ["M9", 146.180, 318.920], ["M9", 151.580, 306.920], ["M9", 151.580, 312.920], ["M9", 151.580, 318.920], ["M9", 156.980, 306.920], ["M9", 156.980, 312.920], ["M9", 156.980, 318.920], ["M9", 194.780, 306.920], ["M9", 194.780, 312.920], ["M9", 194.780, 318.920], ["M9", 200.180, 306.920], ["M9", 200.180, 312.920], ["M9", 200.180, 318.920], ["M9", 205.580, 306.920], ["M9", 205.580, 312.920], ["M9", 205.580, 318.920], ["M9", 248.780, 306.920], ["M9", 248.780, 312.920], ["M9", 248.780, 318.920], ["M9", 254.180, 306.920], ["M9", 254.180, 312.920], ["M9", 254.180, 318.920], ["M9", 259.580, 306.920], ["M9", 259.580, 312.920], ["M9", 259.580, 318.920], ["M9", 48.980, 356.920], ["M9", 48.980, 362.920], ["M9", 48.980, 368.920], ["M9", 54.380, 356.920], ["M9", 54.380, 362.920], ["M9", 54.380, 368.920], ["M9", 59.780, 356.920], ["M9", 59.780, 362.920], ["M9", 59.780, 368.920], ["M9", 97.580, 356.920], ["M9", 97.580, 362.920], ["M9", 97.580, 368.920], ["M9", 102.980, 356.920], ["M9", 102.980, 362.920], ["M9", 102.980, 368.920], ["M9", 108.380, 356.920], ["M9", 108.380, 362.920], ["M9", 108.380, 368.920], ["M9", 146.180, 356.920], ["M9", 146.180, 362.920], ["M9", 146.180, 368.920], ["M9", 151.580, 356.920], ["M9", 151.580, 362.920], ["M9", 151.580, 368.920], ["M9", 156.980, 356.920], ["M9", 156.980, 362.920], ["M9", 156.980, 368.920], ["M9", 194.780, 356.920], ["M9", 194.780, 362.920], ["M9", 194.780, 368.920], ["M9", 200.180, 356.920], ["M9", 200.180, 362.920], ["M9", 200.180, 368.920], ["M9", 205.580, 356.920], ["M9", 205.580, 362.920], ["M9", 205.580, 368.920], ["M9", 248.780, 356.920], ["M9", 248.780, 362.920], ["M9", 248.780, 368.920], ["M9", 254.180, 356.920], ["M9", 254.180, 362.920], ["M9", 254.180, 368.920], ["M9", 259.580, 356.920], ["M9", 259.580, 362.920], ["M9", 259.580, 368.920]]
sources.VSS = [["M9", 46.280, 31.920], ["M9", 46.280, 37.920], ["M9", 46.280, 43.920], ["M9", 51.680, 31.920], ["M9", 51.680, 37.920], ["M9", 51.680, 43.920], ["M9", 57.080, 31.920], ["M9", 57.080, 37.920], ["M9", 57.080, 43.920], ["M9", 94.880, 31.920], ["M9", 94.880, 37.920], ["M9", 94.880, 43.920], ["M9", 100.280, 31.920], ["M9", 100.280, 37.920], ["M9", 100.280, 43.920], ["M9", 105.680, 31.920], ["M9", 105.680, 37.920], ["M9", 105.680, 43.920], ["M9", 148.880, 31.920], ["M9", 148.880, 37.920], ["M9", 148.880, 43.920], ["M9", 154.280, 31.920], ["M9", 154.280, 37.920], ["M9", 154.280, 43.920], ["M9", 159.680, 31.920], ["M9", 159.680, 37.920], ["M9", 159.680, 43.920], ["M9", 197.480, 31.920], ["M9", 197.480, 37.920], ["M9", 197.480, 43.920], ["M9", 202.880, 31.920], ["M9", 202.880, 37.920], ["M9", 202.880, 43.920], ["M9", 208.280, 31.920], ["M9", 208.280, 37.920], ["M9", 208.280, 43.920], ["M9", 246.080, 31.920], ["M9", 246.080, 37.920], ["M9", 246.080, 43.920], ["M9", 251.480, 31.920], ["M9", 251.480, 37.920], ["M9", 251.480, 43.920], ["M9", 256.880, 31.920], ["M9", 256.880, 37.920], ["M9", 256.880, 43.920], ["M9", 46.280, 81.920], ["M9", 46.280, 87.920], ["M9", 46.280, 93.920], ["M9", 51.680, 81.920], ["M9", 51.680, 87.920], ["M9", 51.680, 93.920], ["M9", 57.080, 81.920], ["M9", 57.080, 87.920], ["M9", 57.080, 93.920], ["M9", 94.880, 81.920], ["M9", 94.880, 87.920], ["M9", 94.880, 93.920], ["M9", 100.280, 81.920], ["M9", 100.280, 87.920], ["M9", 100.280, 93.920], ["M9", 105.680, 81.920], ["M9", 105.680, 87.920], ["M9", 105.680, 93.920], ["M9", 148.880, 81.920], ["M9", 148.880, 87.920], ["M9", 148.880, 93.920], ["M9", 154.280, 81.920], ["M9", 154.280, 87.920], ["M9", 154.280, 93.920], ["M9", 159.680, 81.920], ["M9", 159.680, 87.920], ["M9", 159.680, 93.920], ["M9", 197.480, 81.920], ["M9", 197.480, 87.920], ["M9", 197.480, 93.920], ["M9", 202.880, 81.920], ["M9", 202.880, 87.920], ["M9", 202.880, 93.920], ["M9", 208.280, 81.920], ["M9", 208.280, 87.920], ["M9", 208.280, 93.920], ["M9", 246.080, 81.920], ["M9", 246.080, 87.920], ["M9", 246.080, 93.920], ["M9", 251.480, 81.920], ["M9", 251.480, 87.920], ["M9", 251.480, 93.920], ["M9", 256.880, 81.920], ["M9", 256.880, 87.920], ["M9", 256.880, 93.920], ["M9", 46.280, 131.920], ["M9", 46.280, 137.920], ["M9", 46.280, 143.920], ["M9", 51.680, 131.920], ["M9", 51.680, 137.920], ["M9", 51.680, 143.920], ["M9", 57.080, 131.920], ["M9", 57.080, 137.920], ["M9", 57.080, 143.920], ["M9", 94.880, 131.920], ["M9", 94.880, 137.920], ["M9", 94.880, 143.920], ["M9", 100.280, 131.920], ["M9", 100.280, 137.920], ["M9", 100.280, 143.920], ["M9", 105.680, 131.920], ["M9", 105.680, 137.920], ["M9", 105.680, 143.920], ["M9", 148.880, 131.920], ["M9", 148.880, 137.920], ["M9", 148.880, 143.920], ["M9", 154.280, 131.920], ["M9", 154.280, 137.920], ["M9", 154.280, 143.920], ["M9", 159.680, 131.920], ["M9", 159.680, 137.920], ["M9", 159.680, 143.920], ["M9", 197.480, 131.920], ["M9", 197.480, 137.920], ["M9", 197.480, 143.920], ["M9", 202.880, 131.920], ["M9", 202.880, 137.920], ["M9", 202.880, 143.920], ["M9", 208.280, 131.920], ["M9", 208.280, 137.920], ["M9", 208.280, 143.920], ["M9", 246.080, 131.920], ["M9", 246.080, 137.920], ["M9", 246.080, 143.920], ["M9", 251.480, 131.920], ["M9", 251.480, 137.920], ["M9", 251.480, 143.920], ["M9", 256.880, 131.920], ["M9", 256.880, 137.920], ["M9", 256.880, 143.920], ["M9", 46.280, 181.920], ["M9", 46.280, 187.920], ["M9", 46.280, 193.920], ["M9", 51.680, 181.920], ["M9", 51.680, 187.920], ["M9", 51.680, 193.920], ["M9", 57.080, 181.920], ["M9", 57.080, 187.920], ["M9", 57.080, 193.920], ["M9", 94.880, 181.920], ["M9", 94.880, 187.920], ["M9", 94.880, 193.920], ["M9", 100.280, 181.920], ["M9", 100.280, 187.920], ["M9", 100.280, 193.920], ["M9", 105.680, 181.920], ["M9", 105.680, 187.920], ["M9", 105.680, 193.920], ["M9", 148.880, 181.920], ["M9", 148.880, 187.920], ["M9", 148.880, 193.920], ["M9", 154.280, 181.920], ["M9", 154.280, 187.920], ["M9", 154.280, 193.920], ["M9", 159.680, 181.920], ["M9", 159.680, 187.920], ["M9", 159.680, 193.920], ["M9", 197.480, 181.920], ["M9", 197.480, 187.920], ["M9", 197.480, 193.920], ["M9", 202.880, 181.920], ["M9", 202.880, 187.920], ["M9", 202.880, 193.920], ["M9", 208.280, 181.920], ["M9", 208.280, 187.920], ["M9", 208.280, 193.920], ["M9", 246.080, 181.920], ["M9", 246.080, 187.920], ["M9", 246.080, 193.920], ["M9", 251.480, 181.920], ["M9", 251.480, 187.920], ["M9", 251.480, 193.920], ["M9", 256.880, 181.920], ["M9", 256.880, 187.920], ["M9", 256.880, 193.920], ["M9", 46.280, 231.920], ["M9", 46.280, 237.920], ["M9", 46.280, 243.920], ["M9", 51.680, 231.920], ["M9", 51.680, 237.920], ["M9", 51.680, 243.920], ["M9", 57.080, 231.920], ["M9", 57.080, 237.920], ["M9", 57.080, 243.920], ["M9", 94.880, 231.920], ["M9", 94.880, 237.920], ["M9", 94.880, 243.920], ["M9", 100.280, 231.920], ["M9", 100.280, 237.920], ["M9", 100.280, 243.920], ["M9", 105.680, 231.920], ["M9", 105.680, 237.920], ["M9", 105.680, 243.920], ["M9", 148.880, 231.920], ["M9", 148.880, 237.920], ["M9", 148.880, 243.920], ["M9", 154.280, 231.920], ["M9", 154.280, 237.920], ["M9", 154.280, 243.920], ["M9", 159.680, 231.920], ["M9", 159.680, 237.920], ["M9", 159.680, 243.920], ["M9", 197.480, 231.920], ["M9", 197.480, 237.920], ["M9", 197.480, 243.920], ["M9", 202.880, 231.920], ["M9", 202.880, 237.920], ["M9", 202.880, 243.920], ["M9", 208.280, 231.920], ["M9", 208.280, 237.920], ["M9", 208.280, 243.920], ["M9", 246.080, 231.920], ["M9", 246.080, 237.920], ["M9", 246.080, 243.920], ["M9", 251.480, 231.920], ["M9", 251.480, 237.920], ["M9", 251.480, 243.920], ["M9", 256.880, 231.920], ["M9", 256.880, 237.920], ["M9", 256.880, 243.920], ["M9", 46.280, 281.920], ["M9", 46.280, 287.920], ["M9", 46.280, 293.920], ["M9", 51.680, 281.920], ["M9", 51.680, 287.920], ["M9", 51.680, 293.920], ["M9", 57.080, 281.920], ["M9", 57.080, 287.920], ["M9", 57.080, 293.920], ["M9", 94.880, 281.920], ["M9", 94.880, 287.920], ["M9", 94.880, 293.920], ["M9", 100.280, 281.920], ["M9", 100.280, 287.920], ["M9", 100.280, 293.920], ["M9", 105.680, 281.920], ["M9", 105.680, 287.920], ["M9", 105.680, 293.920], ["M9", 148.880, 281.920], ["M9", 148.880, 287.920], ["M9", 148.880, 293.920], ["M9", 154.280, 281.920], ["M9", 154.280, 287.920], ["M9", 154.280, 293.920], ["M9", 159.680, 281.920], ["M9", 159.680, 287.920], ["M9", 159.680, 293.920], ["M9", 197.480, 281.920], ["M9", 197.480, 287.920], ["M9", 197.480, 293.920], ["M9", 202.880, 281.920], ["M9", 202.880, 287.920], ["M9", 202.880, 293.920], ["M9", 208.280, 281.920], ["M9", 208.280, 287.920], ["M9", 208.280, 293.920], ["M9", 246.080, 281.920], ["M9", 246.080, 287.920], ["M9", 246.080, 293.920], ["M9", 251.480, 281.920], ["M9", 251.480, 287.920], ["M9", 251.480, 293.920], ["M9", 256.880, 281.920], ["M9", 256.880, 287.920], ["M9", 256.880, 293.920], ["M9", 46.280, 331.920], ["M9", 46.280, 337.920], ["M9", 46.280, 343.920], ["M9", 51.680, 331.920], ["M9", 51.680, 337.920], ["M9", 51.680, 343.920], ["M9", 57.080, 331.920], ["M9", 57.080, 337.920], ["M9", 57.080, 343.920], ["M9", 94.880, 331.920], ["M9", 94.880, 337.920], ["M9", 94.880, 343.920], ["M9", 100.280, 331.920], ["M9", 100.280, 337.920], ["M9", 100.280, 343.920], ["M9", 105.680, 331.920], ["M9", 105.680, 337.920], ["M9", 105.680, 343.920], ["M9", 148.880, 331.920], ["M9", 148.880, 337.920], ["M9", 148.880, 343.920], ["M9", 154.280, 331.920], ["M9", 154.280, 337.920], ["M9", 154.280, 343.920], ["M9", 159.680, 331.920], ["M9", 159.680, 337.920], ["M9", 159.680, 343.920], ["M9", 197.480, 331.920], ["M9", 197.480, 337.920], ["M9", 197.480, 343.920], ["M9", 202.880, 331.920], ["M9", 202.880, 337.920], ["M9", 202.880, 343.920], ["M9", 208.280, 331.920], ["M9", 208.280, 337.920], ["M9", 208.280, 343.920], ["M9", 246.080, 331.920], ["M9", 246.080, 337.920], ["M9", 246.080, 343.920], ["M9", 251.480, 331.920], ["M9", 251.480, 337.920], ["M9", 251.480, 343.920], ["M9", 256.880, 331.920], ["M9", 256.880, 337.920], ["M9", 256.880, 343.920]]
