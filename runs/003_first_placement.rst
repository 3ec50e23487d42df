003: first floorplan and placement of the full netlist
======================================================

Run p1 sized the outline from the netlist (53.3% utilization with the scan
flops, 1.6 : 1) and got a core of 142.56 um. It stacked A0 to A2 on the west
edge, which the floorplan check refused: the architecture places A2 east of
the act logic, facing west, when the core is under 144 um tall. The floorplan
script now applies that rule, and the check takes the core from the rows and
the macros together.

Run p2 placed the design with that floorplan.

=====================  ==========================
item                   p2
=====================  ==========================
die                    231.552 x 144.72 um (1.600)
core                   229.392 x 142.56 um
utilization            53.3%
placed cells           47,465
port buffers           3,084 (LVT BUFx2)
scan chains            15 on clk (487 or 488 flops), 1 on axi_clk
SLVT share             13.9%
WNS / TNS at SS        -17.4 ps / -156.6 ps
worst hold (ideal)     +11.5 ps
floorplan check        25 of 25 items passed
=====================  ==========================

The worst setup paths run from the weight register (``u_weight_buf``'s
``rd_weights``) into the column adder trees (-17.4 ps) and through the
divider's remainder (-17.0 ps). Both are within the 5% of the period that
this stage allows (-47 ps), so the RTL stays as it is and the remaining slack
is left to repair after the clock tree. A run repeated with the same inputs
gave the same figures.

Not checked at this stage: routing, IR drop, and the M6 to M8 via pitch, which
only the DRC deck sees.
