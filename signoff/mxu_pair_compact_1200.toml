include = ["signoff/mxu_pair_compact_1200.limits.toml", "signoff/mxu_pair_common.toml"]
design = "designs/mxu_pair_1200.json"

# The compact derivative's own pair
[files]
synth = "build/mxu_pair_compact/synth/synth.v"
def = "build/mxu_pair_compact/final/final.def"
gds = "build/mxu_pair_compact/final/final.gds"

# 1,200 MHz grade

# Views of the hardened compact block
[vars]
block_views = "build/oise_mxu_compact/views"

# The pair's constraints read the compact pair's latency table
[[mode]]
name = "func"
sdc = ["constraints/mxu_pair_func.sdc"]
vars = { CORE_PERIOD_PS = "833", PAIR_LATENCY_TABLE = "constraints/mxu_pair_compact_latency.sdc" }

[[mode]]
name = "shift"
sdc = ["constraints/mxu_pair_shift.sdc"]
vars = { CORE_PERIOD_PS = "833", PAIR_LATENCY_TABLE = "constraints/mxu_pair_compact_latency.sdc" }

# The hardened compact block, from the run of its own configuration
[[macro]]
name = "oise_mxu"
lef = "$block_views/oise_mxu.lef"
gds = "build/oise_mxu_compact/final/final.gds"
report = "build/signoff/oise_mxu_compact_1200/report.json"
lib = { slow = "$block_views/oise_mxu_ss.lib", typical = "$block_views/oise_mxu_tt.lib", fast = "$block_views/oise_mxu_ff.lib" }

# Pair ports. Their registers sit in the blocks, behind the blocks' own clock trees, which this
# level sees only inside the Liberty arcs. The pair's constraints count each budget from the
# blocks' register latency that flat timing measured on the compact pair
# (constraints/mxu_pair_compact_latency.sdc): the late latency for an input's maximum and an
# output's minimum, the early one for the others. One entry
# holds at every corner, so each bound below is the value that the constraints state at the corner
# where that bound binds: the minimum input delays and the maximum output delays at SS, the
# maximum input delays and the minimum output delays at FF. At the other corners the same bounds
# pass with room (at FF the input minimum is the FF early latency, about 120 ps below the SS one),
# and there the table is held by the flat timing check instead, which fails when a latency moves
# by more than 2 ps.
# The input_ns and output_ns lines below are written by make OUTLINE=compact pair-latency
# (scripts/pair_port_bounds.py) from the table; don't edit them by hand.
[[timing.port]]
name = ["clk", "axi_clk", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.3009, 0.6762]
output_ns = [-0.2062, 0.1691]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["chain_*", "pt_*"]
modes = ["func"]
input_ns = [0.3009, 0.5812]
output_ns = [-0.2062, 0.0741]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = ["act_*", "res_*"]
modes = ["func"]
input_ns = [0.3009, 0.6762]
output_ns = [-0.2062, 0.1691]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.3180, 1.0555]
output_ns = [-0.2105, 0.5270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# In shift one entry covers both clocks, so each bound comes from the clock that binds it: the
# larger early latency at SS (axi_clk) and the smaller late latency at FF (clk).
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3180, 4.2062]
output_ns = [-0.2062, 3.6820]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[power]
# Feed points like the tensor core's bumps: 16 um pads in columns 50 um apart, VDD and VSS rows
# alternating every 25 um, so each rail has a bump every 50 um both ways, centred on the die.
# Each pad feeds every M9 strap of its net that it covers, at its centre height and 6 um above
# and below. make OUTLINE=compact pair-bumps writes both lists from the routed pair's M9 straps
# (scripts/pair_bump_sources.py).
sources.VDD = [["M9", 5.780, 5.080], ["M9", 5.780, 11.080], ["M9", 5.780, 17.080], ["M9", 11.180, 5.080], ["M9", 11.180, 11.080], ["M9", 11.180, 17.080], ["M9", 16.580, 5.080], ["M9", 16.580, 11.080], ["M9", 16.580, 17.080], ["M9", 54.380, 5.080], ["M9", 54.380, 11.080], ["M9", 54.380, 17.080], ["M9", 59.780, 5.080], ["M9", 59.780, 11.080], ["M9", 59.780, 17.080], ["M9", 65.180, 5.080], ["M9", 65.180, 11.080], ["M9", 65.180, 17.080], ["M9", 102.980, 5.080], ["M9", 102.980, 11.080], ["M9", 102.980, 17.080], ["M9", 108.380, 5.080], ["M9", 108.380, 11.080], ["M9", 108.380, 17.080], ["M9", 113.780, 5.080], ["M9", 113.780, 11.080], ["M9", 113.780, 17.080], ["M9", 156.980, 5.080], ["M9", 156.980, 11.080], ["M9", 156.980, 17.080], ["M9", 162.380, 5.080], ["M9", 162.380, 11.080], ["M9", 162.380, 17.080], ["M9", 167.780, 5.080], ["M9", 167.780, 11.080], ["M9", 167.780, 17.080], ["M9", 205.580, 5.080], ["M9", 205.580, 11.080], ["M9", 205.580, 17.080], ["M9", 210.980, 5.080], ["M9", 210.980, 11.080], ["M9", 210.980, 17.080], ["M9", 216.380, 5.080], ["M9", 216.380, 11.080], ["M9", 216.380, 17.080], ["M9", 5.780, 55.080], ["M9", 5.780, 61.080], ["M9", 5.780, 67.080], ["M9", 11.180, 55.080], ["M9", 11.180, 61.080], ["M9", 11.180, 67.080], ["M9", 16.580, 55.080], ["M9", 16.580, 61.080], ["M9", 16.580, 67.080], ["M9", 54.380, 55.080], ["M9", 54.380, 61.080], ["M9", 54.380, 67.080], ["M9", 59.780, 55.080], ["M9", 59.780, 61.080], ["M9", 59.780, 67.080], ["M9", 65.180, 55.080], ["M9", 65.180, 61.080], ["M9", 65.180, 67.080], ["M9", 102.980, 55.080], ["M9", 102.980, 61.080], ["M9", 102.980, 67.080], ["M9", 108.380, 55.080], ["M9", 108.380, 61.080], ["M9", 108.380, 67.080], ["M9", 113.780, 55.080], ["M9", 113.780, 61.080], ["M9", 113.780, 67.080], ["M9", 156.980, 55.080], ["M9", 156.980, 61.080], ["M9", 156.980, 67.080], ["M9", 162.380, 55.080], ["M9", 162.380, 61.080], ["M9", 162.380, 67.080], ["M9", 167.780, 55.080], ["M9", 167.780, 61.080], ["M9", 167.780, 67.080], ["M9", 205.580, 55.080], ["M9", 205.580, 61.080], ["M9", 205.580, 67.080], ["M9", 210.980, 55.080], ["M9", 210.980, 61.080], ["M9", 210.980, 67.080], ["M9", 216.380, 55.080], ["M9", 216.380, 61.080], ["M9", 216.380, 67.080], ["M9", 5.780, 105.080], ["M9", 5.780, 111.080], ["M9", 5.780, 117.080], ["M9", 11.180, 105.080], ["M9", 11.180, 111.080], ["M9", 11.180, 117.080], ["M9", 16.580, 105.080], ["M9", 16.580, 111.080], ["M9", 16.580, 117.080], ["M9", 54.380, 105.080], ["M9", 54.380, 111.080], ["M9", 54.380, 117.080], ["M9", 59.780, 105.080], ["M9", 59.780, 111.080], ["M9", 59.780, 117.080], ["M9", 65.180, 105.080], ["M9", 65.180, 111.080], ["M9", 65.180, 117.080], ["M9", 102.980, 105.080], ["M9", 102.980, 111.080], ["M9", 102.980, 117.080], ["M9", 108.380, 105.080], ["M9", 108.380, 111.080], ["M9", 108.380, 117.080], ["M9", 113.780, 105.080], ["M9", 113.780, 111.080], ["M9", 113.780, 117.080], ["M9", 156.980, 105.080], ["M9", 156.980, 111.080], ["M9", 156.980, 117.080], ["M9", 162.380, 105.080], ["M9", 162.380, 111.080], ["M9", 162.380, 117.080], ["M9", 167.780, 105.080], ["M9", 167.780, 111.080], ["M9", 167.780, 117.080], ["M9", 205.580, 105.080], ["M9", 205.580, 111.080], ["M9", 205.580, 117.080], ["M9", 210.980, 105.080], ["M9", 210.980, 111.080], ["M9", 210.980, 117.080], ["M9", 216.380, 105.080], ["M9", 216.380, 111.080], ["M9", 216.380, 117.080], ["M9", 5.780, 155.080], ["M9", 5.780, 161.080], ["M9", 5.780, 167.080], ["M9", 11.180, 155.080], ["M9", 11.180, 161.080], ["M9", 11.180, 167.080], ["M9", 16.580, 155.080], ["M9", 16.580, 161.080], ["M9", 16.580, 167.080], ["M9", 54.380, 155.080], ["M9", 54.380, 161.080], ["M9", 54.380, 167.080], ["M9", 59.780, 155.080], ["M9", 59.780, 161.080], ["M9", 59.780, 167.080], ["M9", 65.180, 155.080], ["M9", 65.180, 161.080], ["M9", 65.180, 167.080], ["M9", 102.980, 155.080], ["M9", 102.980, 161.080], ["M9", 102.980, 167.080], ["M9", 108.380, 155.080], ["M9", 108.380, 161.080], ["M9", 108.380, 167.080], ["M9", 113.780, 155.080], ["M9", 113.780, 161.080], ["M9", 113.780, 167.080], ["M9", 156.980, 155.080], ["M9", 156.980, 161.080], ["M9", 156.980, 167.080], ["M9", 162.380, 155.080], ["M9", 162.380, 161.080], ["M9", 162.380, 167.080], ["M9", 167.780, 155.080], ["M9", 167.780, 161.080], ["M9", 167.780, 167.080], ["M9", 205.580, 155.080], ["M9", 205.580, 161.080], ["M9", 205.580, 167.080], ["M9", 210.980, 155.080], ["M9", 210.980, 161.080], ["M9", 210.980, 167.080], ["M9", 216.380, 155.080], ["M9", 216.380, 161.080], ["M9", 216.380, 167.080], ["M9", 5.780, 205.080], ["M9", 5.780, 211.080], ["M9", 5.780, 217.080], ["M9", 11.180, 205.080], ["M9", 11.180, 211.080], ["M9", 11.180, 217.080], ["M9", 16.580, 205.080], ["M9", 16.580, 211.080], ["M9", 16.580, 217.080], ["M9", 54.380, 205.080], ["M9", 54.380, 211.080], ["M9", 54.380, 217.080], ["M9", 59.780, 205.080], ["M9", 59.780, 211.080], ["M9", 59.780, 217.080], ["M9", 65.180, 205.080], ["M9", 65.180, 211.080], ["M9", 65.180, 217.080], ["M9", 102.980, 205.080], ["M9", 102.980, 211.080], ["M9", 102.980, 217.080], ["M9", 108.380, 205.080], ["M9", 108.380, 211.080], ["M9", 108.380, 217.080], ["M9", 113.780, 205.080], ["M9", 113.780, 211.080], ["M9", 113.780, 217.080], ["M9", 156.980, 205.080], ["M9", 156.980, 211.080], ["M9", 156.980, 217.080], ["M9", 162.380, 205.080], ["M9", 162.380, 211.080], ["M9", 162.380, 217.080], ["M9", 167.780, 205.080], ["M9", 167.780, 211.080], ["M9", 167.780, 217.080], ["M9", 205.580, 205.080], ["M9", 205.580, 211.080], ["M9", 205.580, 217.080], ["M9", 210.980, 205.080], ["M9", 210.980, 211.080], ["M9", 210.980, 217.080], ["M9", 216.380, 205.080], ["M9", 216.380, 211.080], ["M9", 216.380, 217.080], ["M9", 5.780, 255.080], ["M9", 5.780, 261.080], ["M9", 5.780, 267.080], ["M9", 11.180, 255.080], ["M9", 11.180, 261.080], ["M9", 11.180, 267.080], ["M9", 16.580, 255.080], ["M9", 16.580, 261.080], ["M9", 16.580, 267.080], ["M9", 54.380, 255.080], ["M9", 54.380, 261.080], ["M9", 54.380, 267.080], ["M9", 59.780, 255.080], ["M9", 59.780, 261.080], ["M9", 59.780, 267.080], ["M9", 65.180, 255.080], ["M9", 65.180, 261.080], ["M9", 65.180, 267.080], ["M9", 102.980, 255.080], ["M9", 102.980, 261.080], ["M9", 102.980, 267.080], ["M9", 108.380, 255.080], ["M9", 108.380, 261.080], ["M9", 108.380, 267.080], ["M9", 113.780, 255.080], ["M9", 113.780, 261.080], ["M9", 113.780, 267.080], ["M9", 156.980, 255.080], ["M9", 156.980, 261.080], ["M9", 156.980, 267.080], ["M9", 162.380, 255.080], ["M9", 162.380, 261.080], ["M9", 162.380, 267.080], ["M9", 167.780, 255.080], ["M9", 167.780, 261.080], ["M9", 167.780, 267.080], ["M9", 205.580, 255.080], ["M9", 205.580, 261.080], ["M9", 205.580, 267.080], ["M9", 210.980, 255.080], ["M9", 210.980, 261.080], ["M9", 210.980, 267.080], ["M9", 216.380, 255.080], ["M9", 216.380, 261.080], ["M9", 216.380, 267.080]]
sources.VSS = [["M9", 3.080, 30.080], ["M9", 3.080, 36.080], ["M9", 3.080, 42.080], ["M9", 8.480, 30.080], ["M9", 8.480, 36.080], ["M9", 8.480, 42.080], ["M9", 13.880, 30.080], ["M9", 13.880, 36.080], ["M9", 13.880, 42.080], ["M9", 57.080, 30.080], ["M9", 57.080, 36.080], ["M9", 57.080, 42.080], ["M9", 62.480, 30.080], ["M9", 62.480, 36.080], ["M9", 62.480, 42.080], ["M9", 67.880, 30.080], ["M9", 67.880, 36.080], ["M9", 67.880, 42.080], ["M9", 105.680, 30.080], ["M9", 105.680, 36.080], ["M9", 105.680, 42.080], ["M9", 111.080, 30.080], ["M9", 111.080, 36.080], ["M9", 111.080, 42.080], ["M9", 116.480, 30.080], ["M9", 116.480, 36.080], ["M9", 116.480, 42.080], ["M9", 154.280, 30.080], ["M9", 154.280, 36.080], ["M9", 154.280, 42.080], ["M9", 159.680, 30.080], ["M9", 159.680, 36.080], ["M9", 159.680, 42.080], ["M9", 165.080, 30.080], ["M9", 165.080, 36.080], ["M9", 165.080, 42.080], ["M9", 202.880, 30.080], ["M9", 202.880, 36.080], ["M9", 202.880, 42.080], ["M9", 208.280, 30.080], ["M9", 208.280, 36.080], ["M9", 208.280, 42.080], ["M9", 213.680, 30.080], ["M9", 213.680, 36.080], ["M9", 213.680, 42.080], ["M9", 3.080, 80.080], ["M9", 3.080, 86.080], ["M9", 3.080, 92.080], ["M9", 8.480, 80.080], ["M9", 8.480, 86.080], ["M9", 8.480, 92.080], ["M9", 13.880, 80.080], ["M9", 13.880, 86.080], ["M9", 13.880, 92.080], ["M9", 57.080, 80.080], ["M9", 57.080, 86.080], ["M9", 57.080, 92.080], ["M9", 62.480, 80.080], ["M9", 62.480, 86.080], ["M9", 62.480, 92.080], ["M9", 67.880, 80.080], ["M9", 67.880, 86.080], ["M9", 67.880, 92.080], ["M9", 105.680, 80.080], ["M9", 105.680, 86.080], ["M9", 105.680, 92.080], ["M9", 111.080, 80.080], ["M9", 111.080, 86.080], ["M9", 111.080, 92.080], ["M9", 116.480, 80.080], ["M9", 116.480, 86.080], ["M9", 116.480, 92.080], ["M9", 154.280, 80.080], ["M9", 154.280, 86.080], ["M9", 154.280, 92.080], ["M9", 159.680, 80.080], ["M9", 159.680, 86.080], ["M9", 159.680, 92.080], ["M9", 165.080, 80.080], ["M9", 165.080, 86.080], ["M9", 165.080, 92.080], ["M9", 202.880, 80.080], ["M9", 202.880, 86.080], ["M9", 202.880, 92.080], ["M9", 208.280, 80.080], ["M9", 208.280, 86.080], ["M9", 208.280, 92.080], ["M9", 213.680, 80.080], ["M9", 213.680, 86.080], ["M9", 213.680, 92.080], ["M9", 3.080, 130.080], ["M9", 3.080, 136.080], ["M9", 3.080, 142.080], ["M9", 8.480, 130.080], ["M9", 8.480, 136.080], ["M9", 8.480, 142.080], ["M9", 13.880, 130.080], ["M9", 13.880, 136.080], ["M9", 13.880, 142.080], ["M9", 57.080, 130.080], ["M9", 57.080, 136.080], ["M9", 57.080, 142.080], ["M9", 62.480, 130.080], ["M9", 62.480, 136.080], ["M9", 62.480, 142.080], ["M9", 67.880, 130.080], ["M9", 67.880, 136.080], ["M9", 67.880, 142.080], ["M9", 105.680, 130.080], ["M9", 105.680, 136.080], ["M9", 105.680, 142.080], ["M9", 111.080, 130.080], ["M9", 111.080, 136.080], ["M9", 111.080, 142.080], ["M9", 116.480, 130.080], ["M9", 116.480, 136.080], ["M9", 116.480, 142.080], ["M9", 154.280, 130.080], ["M9", 154.280, 136.080], ["M9", 154.280, 142.080], ["M9", 159.680, 130.080], ["M9", 159.680, 136.080], ["M9", 159.680, 142.080], ["M9", 165.080, 130.080], ["M9", 165.080, 136.080], ["M9", 165.080, 142.080], ["M9", 202.880, 130.080], ["M9", 202.880, 136.080], ["M9", 202.880, 142.080], ["M9", 208.280, 130.080], ["M9", 208.280, 136.080], ["M9", 208.280, 142.080], ["M9", 213.680, 130.080], ["M9", 213.680, 136.080], ["M9", 213.680, 142.080], ["M9", 3.080, 180.080], ["M9", 3.080, 186.080], ["M9", 3.080, 192.080], ["M9", 8.480, 180.080], ["M9", 8.480, 186.080], ["M9", 8.480, 192.080], ["M9", 13.880, 180.080], ["M9", 13.880, 186.080], ["M9", 13.880, 192.080], ["M9", 57.080, 180.080], ["M9", 57.080, 186.080], ["M9", 57.080, 192.080], ["M9", 62.480, 180.080], ["M9", 62.480, 186.080], ["M9", 62.480, 192.080], ["M9", 67.880, 180.080], ["M9", 67.880, 186.080], ["M9", 67.880, 192.080], ["M9", 105.680, 180.080], ["M9", 105.680, 186.080], ["M9", 105.680, 192.080], ["M9", 111.080, 180.080], ["M9", 111.080, 186.080], ["M9", 111.080, 192.080], ["M9", 116.480, 180.080], ["M9", 116.480, 186.080], ["M9", 116.480, 192.080], ["M9", 154.280, 180.080], ["M9", 154.280, 186.080], ["M9", 154.280, 192.080], ["M9", 159.680, 180.080], ["M9", 159.680, 186.080], ["M9", 159.680, 192.080], ["M9", 165.080, 180.080], ["M9", 165.080, 186.080], ["M9", 165.080, 192.080], ["M9", 202.880, 180.080], ["M9", 202.880, 186.080], ["M9", 202.880, 192.080], ["M9", 208.280, 180.080], ["M9", 208.280, 186.080], ["M9", 208.280, 192.080], ["M9", 213.680, 180.080], ["M9", 213.680, 186.080], ["M9", 213.680, 192.080], ["M9", 3.080, 230.080], ["M9", 3.080, 236.080], ["M9", 3.080, 242.080], ["M9", 8.480, 230.080], ["M9", 8.480, 236.080], ["M9", 8.480, 242.080], ["M9", 13.880, 230.080], ["M9", 13.880, 236.080], ["M9", 13.880, 242.080], ["M9", 57.080, 230.080], ["M9", 57.080, 236.080], ["M9", 57.080, 242.080], ["M9", 62.480, 230.080], ["M9", 62.480, 236.080], ["M9", 62.480, 242.080], ["M9", 67.880, 230.080], ["M9", 67.880, 236.080], ["M9", 67.880, 242.080], ["M9", 105.680, 230.080], ["M9", 105.680, 236.080], ["M9", 105.680, 242.080], ["M9", 111.080, 230.080], ["M9", 111.080, 236.080], ["M9", 111.080, 242.080], ["M9", 116.480, 230.080], ["M9", 116.480, 236.080], ["M9", 116.480, 242.080], ["M9", 154.280, 230.080], ["M9", 154.280, 236.080], ["M9", 154.280, 242.080], ["M9", 159.680, 230.080], ["M9", 159.680, 236.080], ["M9", 159.680, 242.080], ["M9", 165.080, 230.080], ["M9", 165.080, 236.080], ["M9", 165.080, 242.080], ["M9", 202.880, 230.080], ["M9", 202.880, 236.080], ["M9", 202.880, 242.080], ["M9", 208.280, 230.080], ["M9", 208.280, 236.080], ["M9", 208.280, 242.080], ["M9", 213.680, 230.080], ["M9", 213.680, 236.080], ["M9", 213.680, 242.080]]
