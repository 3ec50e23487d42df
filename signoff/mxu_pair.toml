include = "signoff/mxu_pair.limits.toml"
design = "design.json"

# axi_clk is divided from clk outside the pair, with coincident rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/mxu_pair/synth/synth.v"
def = "build/mxu_pair/final/final.def"
gds = "build/mxu_pair/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_pair_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The hardened block, from its own level's run
[[macro]]
name = "oise_mxu"
lef = "build/oise_mxu/views/oise_mxu.lef"
gds = "build/oise_mxu/final/final.gds"
lib = { slow = "build/oise_mxu/views/oise_mxu_ss.lib", typical = "build/oise_mxu/views/oise_mxu_tt.lib", fast = "build/oise_mxu/views/oise_mxu_ff.lib" }

# Port budgets of the pair, as the block's: the pair's north and south ports face abutted
# neighbours, the west and east ports the tensor core
[[timing.port]]
name = ["clk", "axi_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["chain_*", "pt_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = ["act_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.845]
output_ns = [0.0, 0.845]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Register bits that the map defines as 0, and OKAY/SLVERR, whose low bit is always 0
[[allow]]
what = "constant_output"
names = ["axi_north_bresp[0]", "axi_north_rresp[0]", "axi_north_rdata[2]", "axi_north_rdata[3]", "axi_north_rdata[11]", "axi_north_rdata[12]", "axi_north_rdata[13]", "axi_north_rdata[14]", "axi_north_rdata[15]", "axi_north_rdata[16]", "axi_north_rdata[17]", "axi_north_rdata[18]", "axi_north_rdata[19]", "axi_north_rdata[20]", "axi_north_rdata[21]", "axi_north_rdata[22]", "axi_north_rdata[23]", "axi_north_rdata[24]", "axi_north_rdata[25]", "axi_north_rdata[26]", "axi_north_rdata[27]", "axi_north_rdata[28]", "axi_north_rdata[29]", "axi_north_rdata[30]", "axi_north_rdata[31]", "axi_south_bresp[0]", "axi_south_rresp[0]", "axi_south_rdata[2]", "axi_south_rdata[3]", "axi_south_rdata[11]", "axi_south_rdata[12]", "axi_south_rdata[13]", "axi_south_rdata[14]", "axi_south_rdata[15]", "axi_south_rdata[16]", "axi_south_rdata[17]", "axi_south_rdata[18]", "axi_south_rdata[19]", "axi_south_rdata[20]", "axi_south_rdata[21]", "axi_south_rdata[22]", "axi_south_rdata[23]", "axi_south_rdata[24]", "axi_south_rdata[25]", "axi_south_rdata[26]", "axi_south_rdata[27]", "axi_south_rdata[28]", "axi_south_rdata[29]", "axi_south_rdata[30]", "axi_south_rdata[31]"]
reason = "the register map reads 0 in AXI data bits 2, 3 and 11 to 31, and the slave answers only OKAY (00) or SLVERR (10)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_*_in*", "scan_*_out*"]
stage = "layout"
reason = "the blocks' scan chains are stitched in their own layouts"
