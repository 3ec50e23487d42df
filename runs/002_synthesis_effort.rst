002: synthesis effort and derate
================================

Three synthesis settings were taken through placement on one RTL snapshot to
choose the setting for the flow. The figure is the worst setup slack at SS
after placement with placement parasitics.

=================================  ==============  ======  ============
setting                            placed WNS      cells   area um2
=================================  ==============  ======  ============
medium effort                      -1.5 ps         45,923  17,809
high effort                        +9.0 ps         45,222  17,729
high effort, 5% extra late derate  +13.2 ps        45,689  17,762
=================================  ==============  ======  ============

The extra derate costs 0.2% of area and keeps 4 ps more slack for what the
clock tree and routing lose, so the flow synthesizes at high effort against
5% of late derate beyond the constraints (tools, synthesis script). The
snapshot was an earlier RTL than record 003's, so its slacks are not
comparable with that run.
