# Shared by every configuration of the block: both speed grades of release 1.3's outline and the
# compact derivative. Each configuration names its own layout's files.

# axi_clk is divided from clk outside the block, with coincident rising edges
related_clocks = [["clk", "axi_clk"]]

# The kit ships an empty stub for this macro
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Register bits that the map defines as 0, and OKAY/SLVERR, whose low bit is always 0
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[3]", "axi_rdata[11]", "axi_rdata[12]", "axi_rdata[13]", "axi_rdata[14]", "axi_rdata[15]", "axi_rdata[16]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[19]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[22]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]"]
reason = "the register map reads 0 in AXI data bits 3 and 11 to 31, and the slave answers only OKAY (00) or SLVERR (10)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Release 1.3 goals, on the one layout that both grades judge: cell area at most 10% above
# release 1.2's 7,009 um2. The macros' part of power_mw rests on the SRAM abstract, which is
# typical-only, so it is an estimate; it is recorded on its own and not bounded.
[[goal]]
figure = "cell_area_um2"
max = 7710

[[goal]]
figure = "macro_power_estimate_mw"
value = "macro_power_mw"
