005: first release run, r1
==========================

``make signoff`` ran in a clean checkout of commit ``a53f7d2``: synthesis, the
floorplan, placement, clock tree, routing, ECO, fill, GDS and views of the
block in about ten minutes, then the sign-off command on the block, our own
checks, and the pair. Figures below are the sign-off command's unless marked.

========================================  =========================================
figure                                    r1
========================================  =========================================
setup slack (worst, SS, func)             +40.3 ps
hold slack (worst, FF, func / shift)      +7.3 ps / +7.4 ps
clock arrival at SS (mean), skew          clk 287 ps, axi_clk 300 ps, 24.6 ps
port registers to their clock's mean      11.4 ps (limit 30 ps on ASAP7, ours 25)
routed cells, of them delay cells         53,080, 7,726 (flow report)
SLVT share                                19.8% (flow report, check-cells pass)
utilization after routing                 56.2%
power on the workload run                 72.5 mW (SRAMs 38.9 mW)
static IR drop                            0.63% (4.4 mV), limit 1.0%
router markers, DRC deck                  0, 0 (54,820 markers in stock rule classes)
coverage, lines and branches              100%, 100%
mutants caught, all and control           96.7%, 95%
========================================  =========================================

Verdict: 28 checks passed, and ``record`` failed because ``runs/signoff.csv``
did not exist yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for oise_mxu: run once with --record, and commit it
    SIGNOFF FAIL oise_mxu (not signed off): 28 passed; failed: record

A second whole run on the same build with ``--record`` writes the file, which
is then committed (record 006).

Our own checks on the routed block: the scan flush passed on all 16 chains
(1,435 outputs compared, 7,191 flops probed), the four-state reset check passed
on the routed netlist, the cell check passed, and the clock check passed
(every register within 250 to 350 ps at SS, skew 27.3 ps at SS, port registers
within 11.3 ps of their mean at every corner). The Liberty check failed:

::

    check_timing_model: 6200 port slacks compared, worst difference 14.12 ps (res_ready setup), 0 timed on one side only
    FAIL port slacks of the model within 5 ps of the extracted netlist

The specification asks for port-path timing within 5 ps of full extraction.
``res_ready`` drives the 440-load enable of the result queue, and the model's
arc for it is pessimistic against the flat netlist. This stands in
``signoff/pending`` until the views are fixed.

The pair part of r1 used the pair configuration of ``a53f7d2``, whose port
limits did not allow for the latency of the blocks' own clock trees, and block
views without scan arcs. Both were changed after r1 (record 006).
