include = ["signoff/oise_mxu_long.limits.toml"]
design = "designs/oise_mxu_long.json"

# axi_clk is divided from clk outside the block, with coincident rising edges
related_clocks = [["clk", "axi_clk"]]

# The long-token derivative's own layout
[files]
synth = "build/oise_mxu_long/synth/synth.v"
def = "build/oise_mxu_long/final/final.def"
gds = "build/oise_mxu_long/final/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Register bits that the map defines as 0, and OKAY/SLVERR, whose low bit is always 0
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[3]", "axi_rdata[13]", "axi_rdata[14]", "axi_rdata[15]", "axi_rdata[16]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[19]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[22]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]"]
reason = "the register map reads 0 in AXI data bits 3 and 13 to 31, and the slave answers only OKAY (00) or SLVERR (10)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Power on the 1,024-element workload, as for release 1.3; the bench's long_workload run matches
# the default pattern too
[power]
workload = "test=workload"

# Base grade, 1.0667 GHz
[[mode]]
name = "func"
sdc = ["constraints/oise_mxu_func.sdc"]
vars = { CORE_PERIOD_PS = "938" }

[[mode]]
name = "shift"
sdc = ["constraints/oise_mxu_shift.sdc"]
vars = { CORE_PERIOD_PS = "938" }

# Cell area: release 1.3's 7,641.9 um2 with the wider counters and addresses and the longer wires
[[goal]]
figure = "cell_area_um2"
max = 7900

# Logic power on the workload at TT: release 1.3's 34.8 mW at 938 ps and 5%. The macros' part
# rests on the SRAM abstract, which is typical-only, so it is an estimate, recorded on its own.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 36.5

[[goal]]
figure = "macro_power_estimate_mw"
value = "macro_power_mw"
