004: scan output gate and the scan_en to scan_out path
======================================================

The interface holds every scan output at 0 while scan_en is 0, so the scan
stitch now drives each scan_out through an AND2 with the scan enable (the scan
flush check had failed on the plain buffer). Run p3 placed the current RTL with
that gate and fell far short:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: scan_out[15] (output port clocked by clk)
                                -133.3   slack (VIOLATED)

The flow leaves scan_en free, so the gate made a port-to-port path under two
470 ps budgets, which no layout can meet. Timing-driven placement chased it,
and the placed SLVT share fell from 18.6% to 3.2% while the remaining paths
got no attention (TNS -8.6 ns). scan_en is constant in both sign-off modes (0
in func, 1 in shift), so the path never switches there. The flow's view of the
constraints now cuts it, only while the flow leaves scan_en free.

Run p4 (commit dfbb06b, the CI flow in a clean clone) then placed as before:

=============  =========  =========
figure         p3         p4
=============  =========  =========
WNS at SS      -133.3 ps  -30.6 ps
TNS at SS      -8,636 ps  -34.8 ps
placed cells   45,993     45,846
SLVT share     3.2%       16.2%
=============  =========  =========

The two paths left run inside column 4, from the first adder-tree stage
(group_sum) to the dot-product register (-30.6 and -4.2 ps), within the 5% of
the period that this stage allows. The floorplan check passed 25 of 25 after
it learned to follow the new gates.
