# Shared by every configuration of the pair: both speed grades of release 1.3's outline and the
# compact derivative. Each configuration names its own layout's files and feed points.

# axi_clk is divided from clk outside the pair, with coincident rising edges
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_*_in*", "scan_*_out*"]
stage = "layout"
reason = "the blocks' scan chains are stitched in their own layouts"
