009: candidate builds of the merged design, a, b and c
======================================================

After the RTL changes (registered ready on the result port, assertions armed
by the first internal reset), the hold fixes of record 007 and the pair's
floorplan of record 008 came together, three builds from clean clones were
made before the release run. Each ran with 8 threads for the layout.

=====  ===========  ==================================================================
run    commit       what ran
=====  ===========  ==================================================================
a      ``e6a7141``  ``make signoff SIGNOFF_ARGS=--record``: the block to GDS and views,
                    its sign-off, our checks, and the pair's layout
b      ``6a42057``  the block of run a, the pair laid out again on a new latency
                    table, and the pair's sign-off, first without and then with
                    ``--record``
c      ``3608a27``  the block laid out again from placement with the scan port
                    buffers held at their pins, the model check, and the pair's
                    latency table
=====  ===========  ==================================================================

The block signs off
-------------------

Run a gave ``SIGNOFF PASS`` on the block, and wrote its figures to
``runs/signoff.csv``::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oise_mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  =======================
figure (sign-off command, run a)           value
=========================================  =======================
setup slack, SS (func)                     +35.4 ps
hold slack, SS / TT / FF (func)            +22.2 / +13.6 / +7.3 ps
hold slack, FF (shift)                     +6.4 ps
placed cells, logic cells after synthesis  47,819, 39,107
cell area                                  7,028 um2
power on the workload run (SRAMs)          71.4 mW (38.9 mW)
static IR drop                             0.78% (5.4 mV)
clock skew, port registers to their mean   26.7 ps, 13.9 ps
=========================================  =======================

The model check missed
----------------------

Our check of the Liberty models against the extracted netlist failed at all
three corners in run a::

    FAIL ss func: worst difference 11.00 ps (scan_in[11] setup), against 5 ps
    FAIL ss shift: worst difference 97.34 ps (res_data[106] hold), against 5 ps

``scan_in[11]`` drove 25 fF of wire straight from its pin to an inverter
pair that timing-driven placement had put in place of the port buffer. The
scan chains of record 007 start and end where their clock branch lies, so the
buffer was pulled inward and then replaced. The model lumps the port wire, and
the arc missed extraction by 11 ps at SS (9.1 ps at TT, 7.9 ps at FF). The
placement script now holds every scan port buffer at its pin and out of
repair, so each scan port drives one buffer beside it.

The shift figure came from the check itself. With ``scan_en`` held at 1 the
timer passes no edge through a clock gate, so the netlist side lost every
register behind a gate, among them the output registers of the result port,
while the model (written with ``scan_en`` free) kept them. The check now
compares shift with ``scan_en`` free on both sides, as the views are written.
The sign-off command times shift with the gates open and was not changed.

On the block of run c every port passes at every corner, in ``func``,
``shift`` and with ``scan_en`` free, the worst being ``act_valid`` hold::

    check_timing_model: ss func: 6200 port slacks compared, 0 timed in the netlist only, 32 in the model only
      act_valid                hold      -203.65    -205.84          2.18
    PASS port slacks of the model within 5 ps of the extracted netlist at ss

At TT the worst is 2.46 ps and at FF 2.30 ps, on the same port. The 32 ports
timed in the model only are the scan outputs in ``func``, which the netlist
holds at 0 there.

The pair's latency table and port bounds
----------------------------------------

Flat timing of the pair in run a failed on the latency table, as it must
after a block rebuild::

    FAIL register latency of clk at ss is 298.9 ps early, the pair's constraints state 304.5 ps

The table was made again on run b and once more on the block of run c, where
it moved by 1.7 ps at most. The port bounds in the pair's sign-off
configuration equal what the constraints state at the binding corner, so they
must move with the table, and an earlier table had left them behind. ``make
pair-latency`` now writes them from the table (``scripts/pair_port_bounds.py``),
which fails on a table without a corner or a configuration without an entry.
The flat timing's own self-test set the SS latency of ``clk`` to 300 ps, which
now lies within 2 ps of the table, so it no longer failed. It now uses 250 ps.

The summary of the pair's final timing at each corner gives the shift that its
constraints used. It is the latency of that corner, so the FF input hold is
checked against the FF latency (run b)::

    func_ss_summary.rpt  port_budget_shift_ps clk 298.9 348.1 axi_clk 307.2 350.9
    func_ff_summary.rpt  port_budget_shift_ps clk 184.5 213.1 axi_clk 181.3 205.8

In the FF timing report the minimum input delay of ``axi_south_wvalid`` reads
181.3 ps, the FF early latency of ``axi_clk``, where the SS one would give
307.2 ps.

The pair
--------

The pair's sign-off on run b passed every check but those that its pending
rows held::

    FAIL  gatesim      10 of 11 items passed, 664 s
            fail pending/*: nothing fails under the pending row mxu_pair:gatesim: remove the row
    SIGNOFF FAIL mxu_pair (not signed off): 26 passed; failed: gatesim; open: levels, record; not applicable: frozen, antenna, rebuilt, goals, faults

The gate simulation from the all-ones start now passes, since the RTL's
assertions are armed by the first internal reset. The pending rows of the pair
were taken out and the block run of run a copied beside the pair, and the
pair's sign-off ran again with ``--record``.

::

    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mxu_pair: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

The pair's first passing run with ``--record`` (run b) and the block's run a
wrote the rows of ``runs/signoff.csv`` that the release run is compared with.
The block of run c differs from that of run a by its scan port buffers. Its
wire length, taken from the DEF the same way, is 0.9% shorter, within the
record check's 2%.

Pair figures on run b: setup slack +66.7 ps at SS, hold +16.5 ps at FF in
``func`` and +16.3 ps in ``shift``, IR drop of the pair grid 0.79% (limit
2.0%), 3,618 cells of its own, no router or DRC violations.

Not run: the block's sign-off on run c (the release run makes it), and our
own checks other than the model check on run c.
