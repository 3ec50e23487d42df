===========================
Oise-MXU integration notes
===========================

Oise-MXU is hardened once and placed 16 times in one column of the tensor core,
each instance abutting the next north to south. The weight chain and the
write-back bus pass from instance to instance by abutment, with one register
stage in each, and need no routing in the parent. The activation stream, the
result port, the AXI4-Lite slave, the clocks, the resets and the scan ports
are routed by the parent to the west and east edges of each instance. The
ports and their timing are in the Oise-MXU interface.


Abutment
========

Every ``chain_out_*`` and ``pt_out`` pin on the south edge stands at the same x,
on the same layer (M5 or M7) and with the same shape as its ``chain_in_*`` or
``pt_in`` counterpart on the north edge. Placed directly below, with the same
orientation, the next instance's inputs touch those outputs and connect without
wires. The pin-order file lists every north and south pin with its x and
layer, so the parent can check the match.

The frozen die is 231.552 x 144.72 um. The height is a multiple of the row
height and of the M4 pitch, but not of the M6 pitch, so in a stack
the M6 pins of every instance but one stand a quarter pitch off a single set
of M6 tracks. The pair gives its north block a second set of M6 tracks for its
west and east pins, and a parent must do the same or route to those pins off
track. A height of 146.88 um (a multiple of 8.64 um) would avoid this at the
cost of about 2 points of starting utilization; it was not taken at freeze.

The chain gives each instance its own weights. The tensor core enters a beat at
the top instance with hop = k to load instance k, counted from 0 at the north
end, and the beat reaches it k cycles later. A hop of 4 bits covers the 16
instances. The write-back bus reaches the south end of the column 16 cycles
after it enters the top.

The chain and pass-through budgets of 375 ps on each side assume a neighbor
clocked at the same time. Two abutted instances are built and timed flat as
``mxu_pair``, which is the check that the chain paths between instances meet
setup and hold. A parent that skews the ``clk`` pins of neighbors must time the
chain paths flat with that skew.


The pair
========

``mxu_pair`` holds two hardened instances, ``u_north`` and ``u_south``, with a
ring of rows for port buffers. ``u_north``'s chain and pass-through outputs
drive ``u_south``'s inputs by abutment. The pair's ports are the north
instance's north ports, the south instance's south ports, and the west and
east ports of both, named with ``north_`` or ``south_`` after the port's prefix
(``act_north_data``, ``res_south_valid``, ``axi_north_awvalid``,
``scan_south_in``). ``clk``, ``axi_clk``, ``rst_n``, ``axi_aresetn`` and
``scan_en`` are shared. The pair is also where the 2.0% grid budget is checked.


Clocks
======

The parent must deliver:

- ``clk`` at 938 ps and ``axi_clk`` at 1,876 ps from one source, with every
  rising edge of ``axi_clk`` on a rising edge of ``clk``.
- At most 30 ps between the arrival of ``clk`` and ``axi_clk`` at the pins of
  one instance, at every corner. The block's constraints count on it.
- An AXI master that runs on ``axi_clk``, or on a clock in phase with it,
  because the AXI ports are timed against ``axi_clk``.

Inside the block the insertion delay is 250 to 350 ps at SS, and the Liberty
models give it at each corner. The clock pins are on the east edge near the
middle of its height.


Resets
======

``rst_n`` is synchronous to ``clk`` and ``axi_aresetn`` to ``axi_clk``, both
active low. Each may be applied alone, and the Oise-MXU specification, section
Clocks, resets and modes, says what each does. A single low cycle of ``rst_n``
is a full core reset. After power-up both must be applied.

A core reset clears the scale registers but not the weight SRAMs. Software
reloads the eight scales of each bank (address 128 of the chain) after every
core reset, or the following tokens give zero results.


Power
=====

The block's VDD and VSS pins are straps on M8. The parent's M9 grid joins them
from above and must not leave any M8 strap unconnected. Signals use M1 to M7
only, so nothing of the parent may route over the block below M9.

Static IR drop is budgeted at 3% per rail in all. The block takes 1.0%, counted
with each SRAM at 2.5 mW, and the parent's grid takes 2.0%. The pair is fed at
points spaced like the tensor core's bumps, so that its figure stands for the
parent's grid.


Scan
====

``scan_en`` must be 0 in functional operation. In shift both clocks run at
100 MHz and 16 chains run from ``scan_in`` to ``scan_out``, one of them holding
only the ``axi_clk`` flops. ``scan_out`` stays 0 while ``scan_en`` is 0.


Hand-off views
==============

The Makefile builds every view from a clean checkout.

=============================  ==============================================
view                           content
=============================  ==============================================
GDS                            the routed block, which refers to the SRAM
                               macro by name
LEF                            outline, pins and blockages for placement
Liberty SS, TT, FF             timing from the routed, extracted block, with
                               port paths within 5 ps of full extraction
netlist                        the routed netlist with scan chains
SDC                            constraints of the ``func`` and ``shift`` modes
SPEF                           parasitics of the routed block
pin-order file                 the order and position of the pins on each
                               edge, with their layers
=============================  ==============================================

The SS corner is 0.63 V and 100 C, TT is 0.7 V and 25 C, and FF is 0.77 V and
0 C.


Estimates
=========

The kit provides the SRAM macro as an abstract view, without layout, and a
timing model at the typical corner only, which serves at every corner. Figures that rest on them
are estimates: timing of paths into and out of the SRAMs at SS and FF, the
SRAM power, which is counted at 2.5 mW per macro, and the checks of layout and
connectivity, which can't see inside the macro. A real macro must be checked
again in the parent.
