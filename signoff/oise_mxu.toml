include = "signoff/oise_mxu.limits.toml"
design = "designs/oise_mxu.json"

# axi_clk is divided from clk outside the block, with coincident rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/oise_mxu/synth/synth.v"
def = "build/oise_mxu/final/final.def"
gds = "build/oise_mxu/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oise_mxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oise_mxu_shift.sdc"]

# The kit ships an empty stub for this macro
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
