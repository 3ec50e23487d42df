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
input_ns = [0.3042, 0.6818]
output_ns = [-0.2118, 0.1658]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["chain_*", "pt_*"]
modes = ["func"]
input_ns = [0.3042, 0.5868]
output_ns = [-0.2118, 0.0708]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = ["act_*", "res_*"]
modes = ["func"]
input_ns = [0.3042, 0.6818]
output_ns = [-0.2118, 0.1658]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.3202, 1.0576]
output_ns = [-0.2126, 0.5248]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# In shift one entry covers both clocks, so each bound comes from the clock that binds it: the
# larger early latency at SS (axi_clk) and the smaller late latency at FF (clk).
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3202, 4.2118]
output_ns = [-0.2118, 3.6798]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[power]
# Feed points like the tensor core's bumps: 16 um pads in columns 50 um apart, VDD and VSS rows
# alternating every 25 um, so each rail has a bump every 50 um both ways. Each rail is fed at the
# alignment of that array that is worst for it: the blocks' centre line midway between two
# columns, and one block's centre midway between two rows of the rail. Each pad feeds every M9
# strap of its net that it covers, at its centre height and 6 um above and below. make
# pair-bumps writes both lists from the routed pair's M9 straps (scripts/pair_bump_sources.py).
sources.VDD = [["M9", 43.580, 50.000], ["M9", 43.580, 56.000], ["M9", 43.580, 62.000], ["M9", 48.980, 50.000], ["M9", 48.980, 56.000], ["M9", 48.980, 62.000], ["M9", 54.380, 50.000], ["M9", 54.380, 56.000], ["M9", 54.380, 62.000], ["M9", 92.180, 50.000], ["M9", 92.180, 56.000], ["M9", 92.180, 62.000], ["M9", 97.580, 50.000], ["M9", 97.580, 56.000], ["M9", 97.580, 62.000], ["M9", 102.980, 50.000], ["M9", 102.980, 56.000], ["M9", 102.980, 62.000], ["M9", 146.180, 50.000], ["M9", 146.180, 56.000], ["M9", 146.180, 62.000], ["M9", 151.580, 50.000], ["M9", 151.580, 56.000], ["M9", 151.580, 62.000], ["M9", 156.980, 50.000], ["M9", 156.980, 56.000], ["M9", 156.980, 62.000], ["M9", 194.780, 50.000], ["M9", 194.780, 56.000], ["M9", 194.780, 62.000], ["M9", 200.180, 50.000], ["M9", 200.180, 56.000], ["M9", 200.180, 62.000], ["M9", 205.580, 50.000], ["M9", 205.580, 56.000], ["M9", 205.580, 62.000], ["M9", 43.580, 100.000], ["M9", 43.580, 106.000], ["M9", 43.580, 112.000], ["M9", 48.980, 100.000], ["M9", 48.980, 106.000], ["M9", 48.980, 112.000], ["M9", 54.380, 100.000], ["M9", 54.380, 106.000], ["M9", 54.380, 112.000], ["M9", 92.180, 100.000], ["M9", 92.180, 106.000], ["M9", 92.180, 112.000], ["M9", 97.580, 100.000], ["M9", 97.580, 106.000], ["M9", 97.580, 112.000], ["M9", 102.980, 100.000], ["M9", 102.980, 106.000], ["M9", 102.980, 112.000], ["M9", 146.180, 100.000], ["M9", 146.180, 106.000], ["M9", 146.180, 112.000], ["M9", 151.580, 100.000], ["M9", 151.580, 106.000], ["M9", 151.580, 112.000], ["M9", 156.980, 100.000], ["M9", 156.980, 106.000], ["M9", 156.980, 112.000], ["M9", 194.780, 100.000], ["M9", 194.780, 106.000], ["M9", 194.780, 112.000], ["M9", 200.180, 100.000], ["M9", 200.180, 106.000], ["M9", 200.180, 112.000], ["M9", 205.580, 100.000], ["M9", 205.580, 106.000], ["M9", 205.580, 112.000], ["M9", 43.580, 150.000], ["M9", 43.580, 156.000], ["M9", 43.580, 162.000], ["M9", 48.980, 150.000], ["M9", 48.980, 156.000], ["M9", 48.980, 162.000], ["M9", 54.380, 150.000], ["M9", 54.380, 156.000], ["M9", 54.380, 162.000], ["M9", 92.180, 150.000], ["M9", 92.180, 156.000], ["M9", 92.180, 162.000], ["M9", 97.580, 150.000], ["M9", 97.580, 156.000], ["M9", 97.580, 162.000], ["M9", 102.980, 150.000], ["M9", 102.980, 156.000], ["M9", 102.980, 162.000], ["M9", 146.180, 150.000], ["M9", 146.180, 156.000], ["M9", 146.180, 162.000], ["M9", 151.580, 150.000], ["M9", 151.580, 156.000], ["M9", 151.580, 162.000], ["M9", 156.980, 150.000], ["M9", 156.980, 156.000], ["M9", 156.980, 162.000], ["M9", 194.780, 150.000], ["M9", 194.780, 156.000], ["M9", 194.780, 162.000], ["M9", 200.180, 150.000], ["M9", 200.180, 156.000], ["M9", 200.180, 162.000], ["M9", 205.580, 150.000], ["M9", 205.580, 156.000], ["M9", 205.580, 162.000], ["M9", 43.580, 200.000], ["M9", 43.580, 206.000], ["M9", 43.580, 212.000], ["M9", 48.980, 200.000], ["M9", 48.980, 206.000], ["M9", 48.980, 212.000], ["M9", 54.380, 200.000], ["M9", 54.380, 206.000], ["M9", 54.380, 212.000], ["M9", 92.180, 200.000], ["M9", 92.180, 206.000], ["M9", 92.180, 212.000], ["M9", 97.580, 200.000], ["M9", 97.580, 206.000], ["M9", 97.580, 212.000], ["M9", 102.980, 200.000], ["M9", 102.980, 206.000], ["M9", 102.980, 212.000], ["M9", 146.180, 200.000], ["M9", 146.180, 206.000], ["M9", 146.180, 212.000], ["M9", 151.580, 200.000], ["M9", 151.580, 206.000], ["M9", 151.580, 212.000], ["M9", 156.980, 200.000], ["M9", 156.980, 206.000], ["M9", 156.980, 212.000], ["M9", 194.780, 200.000], ["M9", 194.780, 206.000], ["M9", 194.780, 212.000], ["M9", 200.180, 200.000], ["M9", 200.180, 206.000], ["M9", 200.180, 212.000], ["M9", 205.580, 200.000], ["M9", 205.580, 206.000], ["M9", 205.580, 212.000], ["M9", 43.580, 250.000], ["M9", 43.580, 256.000], ["M9", 43.580, 262.000], ["M9", 48.980, 250.000], ["M9", 48.980, 256.000], ["M9", 48.980, 262.000], ["M9", 54.380, 250.000], ["M9", 54.380, 256.000], ["M9", 54.380, 262.000], ["M9", 92.180, 250.000], ["M9", 92.180, 256.000], ["M9", 92.180, 262.000], ["M9", 97.580, 250.000], ["M9", 97.580, 256.000], ["M9", 97.580, 262.000], ["M9", 102.980, 250.000], ["M9", 102.980, 256.000], ["M9", 102.980, 262.000], ["M9", 146.180, 250.000], ["M9", 146.180, 256.000], ["M9", 146.180, 262.000], ["M9", 151.580, 250.000], ["M9", 151.580, 256.000], ["M9", 151.580, 262.000], ["M9", 156.980, 250.000], ["M9", 156.980, 256.000], ["M9", 156.980, 262.000], ["M9", 194.780, 250.000], ["M9", 194.780, 256.000], ["M9", 194.780, 262.000], ["M9", 200.180, 250.000], ["M9", 200.180, 256.000], ["M9", 200.180, 262.000], ["M9", 205.580, 250.000], ["M9", 205.580, 256.000], ["M9", 205.580, 262.000]]
sources.VSS = [["M9", 46.280, 50.000], ["M9", 46.280, 56.000], ["M9", 46.280, 62.000], ["M9", 51.680, 50.000], ["M9", 51.680, 56.000], ["M9", 51.680, 62.000], ["M9", 57.080, 50.000], ["M9", 57.080, 56.000], ["M9", 57.080, 62.000], ["M9", 94.880, 50.000], ["M9", 94.880, 56.000], ["M9", 94.880, 62.000], ["M9", 100.280, 50.000], ["M9", 100.280, 56.000], ["M9", 100.280, 62.000], ["M9", 105.680, 50.000], ["M9", 105.680, 56.000], ["M9", 105.680, 62.000], ["M9", 143.480, 50.000], ["M9", 143.480, 56.000], ["M9", 143.480, 62.000], ["M9", 148.880, 50.000], ["M9", 148.880, 56.000], ["M9", 148.880, 62.000], ["M9", 154.280, 50.000], ["M9", 154.280, 56.000], ["M9", 154.280, 62.000], ["M9", 192.080, 50.000], ["M9", 192.080, 56.000], ["M9", 192.080, 62.000], ["M9", 197.480, 50.000], ["M9", 197.480, 56.000], ["M9", 197.480, 62.000], ["M9", 202.880, 50.000], ["M9", 202.880, 56.000], ["M9", 202.880, 62.000], ["M9", 46.280, 100.000], ["M9", 46.280, 106.000], ["M9", 46.280, 112.000], ["M9", 51.680, 100.000], ["M9", 51.680, 106.000], ["M9", 51.680, 112.000], ["M9", 57.080, 100.000], ["M9", 57.080, 106.000], ["M9", 57.080, 112.000], ["M9", 94.880, 100.000], ["M9", 94.880, 106.000], ["M9", 94.880, 112.000], ["M9", 100.280, 100.000], ["M9", 100.280, 106.000], ["M9", 100.280, 112.000], ["M9", 105.680, 100.000], ["M9", 105.680, 106.000], ["M9", 105.680, 112.000], ["M9", 143.480, 100.000], ["M9", 143.480, 106.000], ["M9", 143.480, 112.000], ["M9", 148.880, 100.000], ["M9", 148.880, 106.000], ["M9", 148.880, 112.000], ["M9", 154.280, 100.000], ["M9", 154.280, 106.000], ["M9", 154.280, 112.000], ["M9", 192.080, 100.000], ["M9", 192.080, 106.000], ["M9", 192.080, 112.000], ["M9", 197.480, 100.000], ["M9", 197.480, 106.000], ["M9", 197.480, 112.000], ["M9", 202.880, 100.000], ["M9", 202.880, 106.000], ["M9", 202.880, 112.000], ["M9", 46.280, 150.000], ["M9", 46.280, 156.000], ["M9", 46.280, 162.000], ["M9", 51.680, 150.000], ["M9", 51.680, 156.000], ["M9", 51.680, 162.000], ["M9", 57.080, 150.000], ["M9", 57.080, 156.000], ["M9", 57.080, 162.000], ["M9", 94.880, 150.000], ["M9", 94.880, 156.000], ["M9", 94.880, 162.000], ["M9", 100.280, 150.000], ["M9", 100.280, 156.000], ["M9", 100.280, 162.000], ["M9", 105.680, 150.000], ["M9", 105.680, 156.000], ["M9", 105.680, 162.000], ["M9", 143.480, 150.000], ["M9", 143.480, 156.000], ["M9", 143.480, 162.000], ["M9", 148.880, 150.000], ["M9", 148.880, 156.000], ["M9", 148.880, 162.000], ["M9", 154.280, 150.000], ["M9", 154.280, 156.000], ["M9", 154.280, 162.000], ["M9", 192.080, 150.000], ["M9", 192.080, 156.000], ["M9", 192.080, 162.000], ["M9", 197.480, 150.000], ["M9", 197.480, 156.000], ["M9", 197.480, 162.000], ["M9", 202.880, 150.000], ["M9", 202.880, 156.000], ["M9", 202.880, 162.000], ["M9", 46.280, 200.000], ["M9", 46.280, 206.000], ["M9", 46.280, 212.000], ["M9", 51.680, 200.000], ["M9", 51.680, 206.000], ["M9", 51.680, 212.000], ["M9", 57.080, 200.000], ["M9", 57.080, 206.000], ["M9", 57.080, 212.000], ["M9", 94.880, 200.000], ["M9", 94.880, 206.000], ["M9", 94.880, 212.000], ["M9", 100.280, 200.000], ["M9", 100.280, 206.000], ["M9", 100.280, 212.000], ["M9", 105.680, 200.000], ["M9", 105.680, 206.000], ["M9", 105.680, 212.000], ["M9", 143.480, 200.000], ["M9", 143.480, 206.000], ["M9", 143.480, 212.000], ["M9", 148.880, 200.000], ["M9", 148.880, 206.000], ["M9", 148.880, 212.000], ["M9", 154.280, 200.000], ["M9", 154.280, 206.000], ["M9", 154.280, 212.000], ["M9", 192.080, 200.000], ["M9", 192.080, 206.000], ["M9", 192.080, 212.000], ["M9", 197.480, 200.000], ["M9", 197.480, 206.000], ["M9", 197.480, 212.000], ["M9", 202.880, 200.000], ["M9", 202.880, 206.000], ["M9", 202.880, 212.000], ["M9", 46.280, 250.000], ["M9", 46.280, 256.000], ["M9", 46.280, 262.000], ["M9", 51.680, 250.000], ["M9", 51.680, 256.000], ["M9", 51.680, 262.000], ["M9", 57.080, 250.000], ["M9", 57.080, 256.000], ["M9", 57.080, 262.000], ["M9", 94.880, 250.000], ["M9", 94.880, 256.000], ["M9", 94.880, 262.000], ["M9", 100.280, 250.000], ["M9", 100.280, 256.000], ["M9", 100.280, 262.000], ["M9", 105.680, 250.000], ["M9", 105.680, 256.000], ["M9", 105.680, 262.000], ["M9", 143.480, 250.000], ["M9", 143.480, 256.000], ["M9", 143.480, 262.000], ["M9", 148.880, 250.000], ["M9", 148.880, 256.000], ["M9", 148.880, 262.000], ["M9", 154.280, 250.000], ["M9", 154.280, 256.000], ["M9", 154.280, 262.000], ["M9", 192.080, 250.000], ["M9", 192.080, 256.000], ["M9", 192.080, 262.000], ["M9", 197.480, 250.000], ["M9", 197.480, 256.000], ["M9", 197.480, 262.000], ["M9", 202.880, 250.000], ["M9", 202.880, 256.000], ["M9", 202.880, 262.000]]
