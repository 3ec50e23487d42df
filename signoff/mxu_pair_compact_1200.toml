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
input_ns = [0.3092, 0.6804]
output_ns = [-0.2104, 0.1608]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["chain_*", "pt_*"]
modes = ["func"]
input_ns = [0.3092, 0.5854]
output_ns = [-0.2104, 0.0658]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = ["act_*", "res_*"]
modes = ["func"]
input_ns = [0.3092, 0.6804]
output_ns = [-0.2104, 0.1608]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.3273, 1.0613]
output_ns = [-0.2163, 0.5177]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# In shift one entry covers both clocks, so each bound comes from the clock that binds it: the
# larger early latency at SS (axi_clk) and the smaller late latency at FF (clk).
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3273, 4.2104]
output_ns = [-0.2104, 3.6727]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[power]
# Feed points like the tensor core's bumps: 16 um pads in columns 50 um apart, VDD and VSS rows
# alternating every 25 um, so each rail has a bump every 50 um both ways. Each rail is fed at the
# alignment of that array that is worst for it: the blocks' centre line midway between two
# columns, and one block's centre midway between two rows of the rail. Each pad feeds every M9
# strap of its net that it covers, at its centre height and 6 um above and below. make OUTLINE=compact
# pair-bumps writes both lists from the routed pair's M9 straps (scripts/pair_bump_sources.py).
sources.VDD = [["M9", 32.780, 18.800], ["M9", 32.780, 24.800], ["M9", 32.780, 30.800], ["M9", 38.180, 18.800], ["M9", 38.180, 24.800], ["M9", 38.180, 30.800], ["M9", 43.580, 18.800], ["M9", 43.580, 24.800], ["M9", 43.580, 30.800], ["M9", 81.380, 18.800], ["M9", 81.380, 24.800], ["M9", 81.380, 30.800], ["M9", 86.780, 18.800], ["M9", 86.780, 24.800], ["M9", 86.780, 30.800], ["M9", 92.180, 18.800], ["M9", 92.180, 24.800], ["M9", 92.180, 30.800], ["M9", 129.980, 18.800], ["M9", 129.980, 24.800], ["M9", 129.980, 30.800], ["M9", 135.380, 18.800], ["M9", 135.380, 24.800], ["M9", 135.380, 30.800], ["M9", 140.780, 18.800], ["M9", 140.780, 24.800], ["M9", 140.780, 30.800], ["M9", 178.580, 18.800], ["M9", 178.580, 24.800], ["M9", 178.580, 30.800], ["M9", 183.980, 18.800], ["M9", 183.980, 24.800], ["M9", 183.980, 30.800], ["M9", 189.380, 18.800], ["M9", 189.380, 24.800], ["M9", 189.380, 30.800], ["M9", 32.780, 68.800], ["M9", 32.780, 74.800], ["M9", 32.780, 80.800], ["M9", 38.180, 68.800], ["M9", 38.180, 74.800], ["M9", 38.180, 80.800], ["M9", 43.580, 68.800], ["M9", 43.580, 74.800], ["M9", 43.580, 80.800], ["M9", 81.380, 68.800], ["M9", 81.380, 74.800], ["M9", 81.380, 80.800], ["M9", 86.780, 68.800], ["M9", 86.780, 74.800], ["M9", 86.780, 80.800], ["M9", 92.180, 68.800], ["M9", 92.180, 74.800], ["M9", 92.180, 80.800], ["M9", 129.980, 68.800], ["M9", 129.980, 74.800], ["M9", 129.980, 80.800], ["M9", 135.380, 68.800], ["M9", 135.380, 74.800], ["M9", 135.380, 80.800], ["M9", 140.780, 68.800], ["M9", 140.780, 74.800], ["M9", 140.780, 80.800], ["M9", 178.580, 68.800], ["M9", 178.580, 74.800], ["M9", 178.580, 80.800], ["M9", 183.980, 68.800], ["M9", 183.980, 74.800], ["M9", 183.980, 80.800], ["M9", 189.380, 68.800], ["M9", 189.380, 74.800], ["M9", 189.380, 80.800], ["M9", 32.780, 118.800], ["M9", 32.780, 124.800], ["M9", 32.780, 130.800], ["M9", 38.180, 118.800], ["M9", 38.180, 124.800], ["M9", 38.180, 130.800], ["M9", 43.580, 118.800], ["M9", 43.580, 124.800], ["M9", 43.580, 130.800], ["M9", 81.380, 118.800], ["M9", 81.380, 124.800], ["M9", 81.380, 130.800], ["M9", 86.780, 118.800], ["M9", 86.780, 124.800], ["M9", 86.780, 130.800], ["M9", 92.180, 118.800], ["M9", 92.180, 124.800], ["M9", 92.180, 130.800], ["M9", 129.980, 118.800], ["M9", 129.980, 124.800], ["M9", 129.980, 130.800], ["M9", 135.380, 118.800], ["M9", 135.380, 124.800], ["M9", 135.380, 130.800], ["M9", 140.780, 118.800], ["M9", 140.780, 124.800], ["M9", 140.780, 130.800], ["M9", 178.580, 118.800], ["M9", 178.580, 124.800], ["M9", 178.580, 130.800], ["M9", 183.980, 118.800], ["M9", 183.980, 124.800], ["M9", 183.980, 130.800], ["M9", 189.380, 118.800], ["M9", 189.380, 124.800], ["M9", 189.380, 130.800], ["M9", 32.780, 168.800], ["M9", 32.780, 174.800], ["M9", 32.780, 180.800], ["M9", 38.180, 168.800], ["M9", 38.180, 174.800], ["M9", 38.180, 180.800], ["M9", 43.580, 168.800], ["M9", 43.580, 174.800], ["M9", 43.580, 180.800], ["M9", 81.380, 168.800], ["M9", 81.380, 174.800], ["M9", 81.380, 180.800], ["M9", 86.780, 168.800], ["M9", 86.780, 174.800], ["M9", 86.780, 180.800], ["M9", 92.180, 168.800], ["M9", 92.180, 174.800], ["M9", 92.180, 180.800], ["M9", 129.980, 168.800], ["M9", 129.980, 174.800], ["M9", 129.980, 180.800], ["M9", 135.380, 168.800], ["M9", 135.380, 174.800], ["M9", 135.380, 180.800], ["M9", 140.780, 168.800], ["M9", 140.780, 174.800], ["M9", 140.780, 180.800], ["M9", 178.580, 168.800], ["M9", 178.580, 174.800], ["M9", 178.580, 180.800], ["M9", 183.980, 168.800], ["M9", 183.980, 174.800], ["M9", 183.980, 180.800], ["M9", 189.380, 168.800], ["M9", 189.380, 174.800], ["M9", 189.380, 180.800], ["M9", 32.780, 218.800], ["M9", 32.780, 224.800], ["M9", 32.780, 230.800], ["M9", 38.180, 218.800], ["M9", 38.180, 224.800], ["M9", 38.180, 230.800], ["M9", 43.580, 218.800], ["M9", 43.580, 224.800], ["M9", 43.580, 230.800], ["M9", 81.380, 218.800], ["M9", 81.380, 224.800], ["M9", 81.380, 230.800], ["M9", 86.780, 218.800], ["M9", 86.780, 224.800], ["M9", 86.780, 230.800], ["M9", 92.180, 218.800], ["M9", 92.180, 224.800], ["M9", 92.180, 230.800], ["M9", 129.980, 218.800], ["M9", 129.980, 224.800], ["M9", 129.980, 230.800], ["M9", 135.380, 218.800], ["M9", 135.380, 224.800], ["M9", 135.380, 230.800], ["M9", 140.780, 218.800], ["M9", 140.780, 224.800], ["M9", 140.780, 230.800], ["M9", 178.580, 218.800], ["M9", 178.580, 224.800], ["M9", 178.580, 230.800], ["M9", 183.980, 218.800], ["M9", 183.980, 224.800], ["M9", 183.980, 230.800], ["M9", 189.380, 218.800], ["M9", 189.380, 224.800], ["M9", 189.380, 230.800]]
sources.VSS = [["M9", 30.080, 18.800], ["M9", 30.080, 24.800], ["M9", 30.080, 30.800], ["M9", 35.480, 18.800], ["M9", 35.480, 24.800], ["M9", 35.480, 30.800], ["M9", 40.880, 18.800], ["M9", 40.880, 24.800], ["M9", 40.880, 30.800], ["M9", 78.680, 18.800], ["M9", 78.680, 24.800], ["M9", 78.680, 30.800], ["M9", 84.080, 18.800], ["M9", 84.080, 24.800], ["M9", 84.080, 30.800], ["M9", 89.480, 18.800], ["M9", 89.480, 24.800], ["M9", 89.480, 30.800], ["M9", 132.680, 18.800], ["M9", 132.680, 24.800], ["M9", 132.680, 30.800], ["M9", 138.080, 18.800], ["M9", 138.080, 24.800], ["M9", 138.080, 30.800], ["M9", 143.480, 18.800], ["M9", 143.480, 24.800], ["M9", 143.480, 30.800], ["M9", 181.280, 18.800], ["M9", 181.280, 24.800], ["M9", 181.280, 30.800], ["M9", 186.680, 18.800], ["M9", 186.680, 24.800], ["M9", 186.680, 30.800], ["M9", 192.080, 18.800], ["M9", 192.080, 24.800], ["M9", 192.080, 30.800], ["M9", 30.080, 68.800], ["M9", 30.080, 74.800], ["M9", 30.080, 80.800], ["M9", 35.480, 68.800], ["M9", 35.480, 74.800], ["M9", 35.480, 80.800], ["M9", 40.880, 68.800], ["M9", 40.880, 74.800], ["M9", 40.880, 80.800], ["M9", 78.680, 68.800], ["M9", 78.680, 74.800], ["M9", 78.680, 80.800], ["M9", 84.080, 68.800], ["M9", 84.080, 74.800], ["M9", 84.080, 80.800], ["M9", 89.480, 68.800], ["M9", 89.480, 74.800], ["M9", 89.480, 80.800], ["M9", 132.680, 68.800], ["M9", 132.680, 74.800], ["M9", 132.680, 80.800], ["M9", 138.080, 68.800], ["M9", 138.080, 74.800], ["M9", 138.080, 80.800], ["M9", 143.480, 68.800], ["M9", 143.480, 74.800], ["M9", 143.480, 80.800], ["M9", 181.280, 68.800], ["M9", 181.280, 74.800], ["M9", 181.280, 80.800], ["M9", 186.680, 68.800], ["M9", 186.680, 74.800], ["M9", 186.680, 80.800], ["M9", 192.080, 68.800], ["M9", 192.080, 74.800], ["M9", 192.080, 80.800], ["M9", 30.080, 118.800], ["M9", 30.080, 124.800], ["M9", 30.080, 130.800], ["M9", 35.480, 118.800], ["M9", 35.480, 124.800], ["M9", 35.480, 130.800], ["M9", 40.880, 118.800], ["M9", 40.880, 124.800], ["M9", 40.880, 130.800], ["M9", 78.680, 118.800], ["M9", 78.680, 124.800], ["M9", 78.680, 130.800], ["M9", 84.080, 118.800], ["M9", 84.080, 124.800], ["M9", 84.080, 130.800], ["M9", 89.480, 118.800], ["M9", 89.480, 124.800], ["M9", 89.480, 130.800], ["M9", 132.680, 118.800], ["M9", 132.680, 124.800], ["M9", 132.680, 130.800], ["M9", 138.080, 118.800], ["M9", 138.080, 124.800], ["M9", 138.080, 130.800], ["M9", 143.480, 118.800], ["M9", 143.480, 124.800], ["M9", 143.480, 130.800], ["M9", 181.280, 118.800], ["M9", 181.280, 124.800], ["M9", 181.280, 130.800], ["M9", 186.680, 118.800], ["M9", 186.680, 124.800], ["M9", 186.680, 130.800], ["M9", 192.080, 118.800], ["M9", 192.080, 124.800], ["M9", 192.080, 130.800], ["M9", 30.080, 168.800], ["M9", 30.080, 174.800], ["M9", 30.080, 180.800], ["M9", 35.480, 168.800], ["M9", 35.480, 174.800], ["M9", 35.480, 180.800], ["M9", 40.880, 168.800], ["M9", 40.880, 174.800], ["M9", 40.880, 180.800], ["M9", 78.680, 168.800], ["M9", 78.680, 174.800], ["M9", 78.680, 180.800], ["M9", 84.080, 168.800], ["M9", 84.080, 174.800], ["M9", 84.080, 180.800], ["M9", 89.480, 168.800], ["M9", 89.480, 174.800], ["M9", 89.480, 180.800], ["M9", 132.680, 168.800], ["M9", 132.680, 174.800], ["M9", 132.680, 180.800], ["M9", 138.080, 168.800], ["M9", 138.080, 174.800], ["M9", 138.080, 180.800], ["M9", 143.480, 168.800], ["M9", 143.480, 174.800], ["M9", 143.480, 180.800], ["M9", 181.280, 168.800], ["M9", 181.280, 174.800], ["M9", 181.280, 180.800], ["M9", 186.680, 168.800], ["M9", 186.680, 174.800], ["M9", 186.680, 180.800], ["M9", 192.080, 168.800], ["M9", 192.080, 174.800], ["M9", 192.080, 180.800], ["M9", 30.080, 218.800], ["M9", 30.080, 224.800], ["M9", 30.080, 230.800], ["M9", 35.480, 218.800], ["M9", 35.480, 224.800], ["M9", 35.480, 230.800], ["M9", 40.880, 218.800], ["M9", 40.880, 224.800], ["M9", 40.880, 230.800], ["M9", 78.680, 218.800], ["M9", 78.680, 224.800], ["M9", 78.680, 230.800], ["M9", 84.080, 218.800], ["M9", 84.080, 224.800], ["M9", 84.080, 230.800], ["M9", 89.480, 218.800], ["M9", 89.480, 224.800], ["M9", 89.480, 230.800], ["M9", 132.680, 218.800], ["M9", 132.680, 224.800], ["M9", 132.680, 230.800], ["M9", 138.080, 218.800], ["M9", 138.080, 224.800], ["M9", 138.080, 230.800], ["M9", 143.480, 218.800], ["M9", 143.480, 224.800], ["M9", 143.480, 230.800], ["M9", 181.280, 218.800], ["M9", 181.280, 224.800], ["M9", 181.280, 230.800], ["M9", 186.680, 218.800], ["M9", 186.680, 224.800], ["M9", 186.680, 230.800], ["M9", 192.080, 218.800], ["M9", 192.080, 224.800], ["M9", 192.080, 230.800]]
