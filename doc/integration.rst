===========================
Oise-MXU integration notes
===========================

The tensor core places 16 Oise-MXU instances in one column, all in the same
orientation (R0), each abutting the next north to south. The weight chain and
the write-back bus pass from instance to instance by abutment, through one
register stage in each, and need no routing in the parent. The parent routes
the activation stream to the west edge of every instance, and the results,
the AXI4-Lite slave, the clocks, the resets and the scan ports to the east
edge. It joins the M8 supply straps of the block from its M9 grid. What the
ports do cycle by cycle is in the Oise-MXU interface, and the block itself is
described in the Oise-MXU specification.

Figures measured on a build are collected in section Figures, each with the
run that made it.


The stack
=========

The block is 231.552 x 144.72 um. Every instance of the column stands at the
same x, and instance k (k = 0 at the north end) stands 144.72 um lower than
instance k - 1, so the south edge of one is the north edge of the next.

=====  ======================================  ===========  ========================
edge   ports                                   layers       position
=====  ======================================  ===========  ========================
north  ``chain_in_*``, ``pt_in`` (1,310)       M5, M7       x = 40.0 to 229.4 um
south  ``chain_out_*``, ``pt_out`` (1,310)     M5, M7       x and layer of the input
west   ``act_*`` (258)                         M4           y = 1.7 to 48.8 um
east   ``res_*``, ``axi_*``, clocks, resets,   M4           y = 3.1 to 142.5 um
       scan (265)
top    ``VDD``, ``VSS``                        M8 straps    26 each, 5.4 um apart
=====  ======================================  ===========  ========================

Each south pin has the same x, layer and width as its north counterpart, so
the outputs of one instance touch the inputs of the next and connect without
wires. M5 and M7 run north to south, so the block height does not move
these pins off their tracks.

The west and east pins are on M4, whose pitch is 48 nm. The block height is
exactly 3,015 M4 pitches, 536 rows and 1,809 M8 pitches, so once the lowest
instance stands on the parent grids, every west and east pin of every
instance is on a parent M4 track. For example, ``act_data[0]`` stands
1.692 um above the south edge of its instance. In the lowest instance it is
on some parent M4 track, and in each instance above it stands another 3,015
tracks higher. The block has no pin on M6, whose 64 nm pitch would leave a
quarter pitch over at each instance. The pair floorplan checks that every
pin of both blocks lies on a track of the pair, and a parent can run the same
check on the column.

The LEF blocks M1 to M8 over the whole outline, so the parent routes nothing
over the column below M9. The pin order and the positions as placed come with
the hand-off views (section Hand-off views).

The chain addresses instance k with hop = k, and the beat reaches it k cycles
after it enters the top instance. A hop of 4 bits covers the 16 instances.
The write-back bus leaves the south end of the column 16 cycles after it
enters the top.


Clocks
======

The parent must deliver:

- ``clk`` at 938 ps and ``axi_clk`` at 1,876 ps (base grade), or at 833 ps
  and 1,666 ps (1,200 MHz grade), from one source, with every rising edge of
  ``axi_clk`` on a rising edge of ``clk``. One layout serves both grades.
- At most 30 ps between the arrival of ``clk`` and ``axi_clk`` at the pins of
  one instance, at every corner. The block constraints add this skew to the
  uncertainty of the paths between the two clocks (58 ps setup, 40 ps hold).
- An AXI master that runs on ``axi_clk``, or on a clock in phase with it.

The clock pins are on the east edge at mid-height, with ``axi_clk`` at
y = 72.012 um, ``clk`` at 72.348 um and ``rst_n`` at 72.684 um. A spine
running down the east side of the column reaches the clock pins of every
instance at the same offset. The pair drives both blocks from one buffer per
clock, placed on its east edge where the blocks meet, so that both branches
have the same length.

Inside the block the clock tree puts every register 250 to 350 ps behind the
pin at SS, and the SRAM clock pins hang on the tree about 40 ps ahead of the
registers. The measured insertion delay at each corner is in section Figures.

The Liberty models carry the tree as minimum and maximum clock tree arcs on
``clk`` and ``axi_clk``, and their setup, hold and clock-to-output arcs count
from the clock pin, with the tree inside. At SS the setup arc of ``act_valid``
is about 40 ps and its hold arc about 190 ps, because the registers see the
edge some 280 ps after the pin. The block budgets, however, count from the
mean clock arrival at its registers. A parent that times the views with a
propagated clock must therefore shift every budget by the blocks' register
latency behind its own tree. The late latency goes with an input's maximum
delay and an output's minimum, and the early latency with the other two. For
example, with the SS latency of release run r3 the pair gives
``act_north_valid`` a maximum input delay of 819.0 ps (470 + 349.0) and a
minimum of 299.4 ps (0 + 299.4) against ``clk``. The pair does this with a
table that flat timing measures at each corner
(``constraints/mxu_pair_latency.sdc``, written by ``make pair-latency``). The
tree arcs of the views can't give this latency, because their early end is
the SRAM clock pins.


Resets
======

``rst_n`` is synchronous to ``clk`` and ``axi_aresetn`` to ``axi_clk``, both
active low, with budgets of 470 ps and 845 ps. Both are registered at the pin
and act only on clock edges, so both clocks must run while a reset is
applied. After power-up both resets must be applied. Later, either may be
applied alone, in either order, and released in either order, because the
AXI slave accepts nothing while the core is in reset. A single low cycle of
``rst_n`` is a full core reset. The Oise-MXU interface, section Resets, gives
the edge at which each port stops and starts again.

The parent should deliver each reset to all 16 instances in the same cycle,
so that the column leaves reset at one edge. A chain beat that reaches an
instance during its core reset can be lost without CHAIN_DROP being set, so
the tensor core keeps the chain idle until the reset has ended. A core reset
also clears the scale registers but not the weight SRAMs, so software reloads
the eight scales of each bank (chain address 128) after every core reset, or
the following tokens give zero results.


Scan
====

Every instance has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 hold the ``clk`` flops and chain 15 holds only the ``axi_clk``
flops. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz, with
4 ns budgets on every scan port. The chain lengths are in section Figures.

Each flop feeds its inverted output (QN) to the next scan input, so the data
is inverted at every stage, and a chain of odd length delivers the complement
of what was shifted in. The chains are stitched by location at every build,
so their lengths and order can change between runs. The hand-off views carry
them as a ScanDEF file (``oise_mxu.scandef``) traced from the hand-off
netlist, with each chain's flops in shift order, its clock as the partition,
and a table of clocks, lengths, ports and inversion in its comments. Test
patterns must be built from that file.

``scan_en`` must be 0 in functional operation, where it has a 470 ps budget.
Every ``scan_out`` bit is gated with ``scan_en``, so it stays 0 in functional
mode and the parent can leave the chains connected.


Power
=====

The ``VDD`` and ``VSS`` pins of the block are 26 M8 straps each, 1.7 um wide and
running east to west across the block. They repeat every 5.4 um, with VSS
from y = 2.93 um and VDD from y = 5.63 um (lower edges). The M9 grid of the parent must cross
and join every strap. Signals use M1 to M7 only.

Static IR drop is budgeted at 3% per rail in all, because the drops of the
block and of the grid that feeds it add. The block takes 1.0% of it, counted
with each SRAM at 2.5 mW, and the parent grid takes 2.0%, because its M9
carries the current of the whole column from the bumps. The pair checks the
grid's share. It is fed at points spaced like the tensor core's bumps, 16 um
pads in columns 50 um apart with VDD and VSS rows alternating every 25 um, so
that each rail has a bump every 50 um both ways. Each pad feeds every M9
strap of its net under it, at its centre and 6 um above and below. Each rail
is fed at the alignment of that array that is worst for it: the blocks'
centre line midway between two columns, and one block's centre midway
between two of the rail's rows. So the pair's figure holds for any alignment
that a parent chooses, and the parent grid must meet 2.0% with its own bumps
and the power of the column.


Chain paths between neighbours
==============================

The chain and pass-through ports have 375 ps on each side, and the two
margins that this leaves inside the blocks together exceed a cycle. The views
alone therefore can't close the path between two instances. It closes because
every crossing register stands close under its pin and drives the south pin
over a straight wire, so the abutted path is one block height of wire between
two registers.

The flat timing of the pair (``make pair-flat-timing``) reads both routed
block netlists, each with the block parasitics under its instance path, the
pair netlist and parasitics, and judges setup and hold at every endpoint of
the pair, with the paths through the 1,310 pins where the blocks meet given on
their own. It times each gate input alone, as the sign-off timer does. A
parent must repeat this check on its column with its own clock tree, because
the margins depend on the skew that the parent puts between the ``clk`` pins
of neighbours. A south neighbour whose clock arrives later eats into the hold
margin, and one whose clock arrives earlier eats into the setup margin. The
margins in section Figures show how much skew that leaves, but derates on a
longer tree change them, so a flat run on the parent decides.


The pair
========

``mxu_pair`` holds two hardened instances, ``u_north`` and ``u_south``, in a
ring of rows 8.64 um wide that holds the port buffers and the clock buffers.
The die is 248.832 x 306.72 um. ``u_north``'s chain and pass-through outputs
drive ``u_south``'s inputs by abutment. The pair's ports are the north
instance's north ports, the south instance's south ports, and the west and
east ports of both, named with ``north_`` or ``south_`` after the port's
prefix (``act_north_data``, ``res_south_valid``, ``axi_north_awvalid``,
``scan_south_in``). ``clk``, ``axi_clk``, ``rst_n``, ``axi_aresetn`` and
``scan_en`` are shared, and stand on the east edge where the blocks meet.

The pair is the model for the column. Its flat timing is the check of the
chain paths, and its grid is the check of the 2.0% IR share of the parent.

The pair's port budgets count from the blocks' register latency behind its
own clock buffers, which flat timing measures at each corner
(``constraints/mxu_pair_latency.sdc``, written by ``make pair-latency``). The
pair's nets are routed before its constraints are read, so the table does
not move the pair's layout, and one measurement settles it. The latency does
not depend on the period, so both grades use the same table, and the bounds
that the pair's two sign-off configurations hold its ports to are the same
(in ns, from run c1):

==========================  ==================  ===================
ports                       input delay         output delay
==========================  ==================  ===================
``chain_*``, ``pt_*``       0.3123 to 0.5937    -0.2187 to 0.0627
``act_*``, ``res_*``,       0.3123 to 0.6887    -0.2187 to 0.1577
clocks, ``rst_n``, scan
``axi_*``                   0.3277 to 1.0632    -0.2182 to 0.5173
every port in ``shift``     0.3277 to 4.2182    -0.2182 to 3.6723
==========================  ==================  ===================


Hand-off views
==============

The Makefile builds every view from a clean checkout (``make final``), and the
hand-off folder holds a manifest that names the run and the commit.

=============================  ==============================================
view                           content
=============================  ==============================================
GDS                            the routed block, which refers to the SRAM
                               macro by name
LEF                            outline, pins, and obstructions on M1 to M8
                               over the whole outline
Liberty SS, TT, FF             timing of the ports from the routed, extracted
                               block, with the clock tree arcs
netlist                        the routed netlist with the scan chains
SDC                            constraints of the ``func`` and ``shift`` modes
                               at each grade: ``oise_mxu_func.sdc`` and
                               ``oise_mxu_shift.sdc`` at 938 ps,
                               ``oise_mxu_1200_func.sdc`` and
                               ``oise_mxu_1200_shift.sdc`` at 833 ps
SPEF                           parasitics of the routed block, one file a
                               corner
pin order, pin positions       the order of the pins on each edge with their
                               layers, and each pin's position as placed
scan chains                    ScanDEF of the 16 chains in shift order,
                               traced from the netlist (section Scan)
=============================  ==============================================

The SS corner is 0.63 V and 100 C, TT is 0.7 V and 25 C, and FF is 0.77 V and
0 C.

Both speed grades use the same GDS, LEF, Liberty set, netlist, SPEF, pin files
and scan chains. Only the SDC differs, since the port budgets keep their values
in ps and the Liberty arcs don't depend on the period. A parent of the 1,200
MHz grade reads the ``oise_mxu_1200_*`` constraints and times the views at
833 ps, and the block's own sign-off at that period (``oise_mxu_1200``) stands
for the paths inside.


What the views leave out
========================

- The Liberty models are boundary models. Paths inside the block appear only
  as the minimum period of each clock, so timing the views in a parent says
  nothing about them, and the sign-off of the block stands for them.
- The kit provides the SRAM macro as an abstract without layout and with a
  timing model at the typical corner only, which serves at every corner with
  10% derates. Timing of paths into and out of the SRAMs at SS and FF is
  therefore an estimate, and so is the SRAM power. The GDS holds the SRAMs as
  empty cells, so DRC and LVS of the parent can't see inside them, and a real
  macro must be checked again in the parent.
- The port paths of the models lie within 5 ps of full extraction at SS, TT
  and FF, in ``func``, in ``shift`` and with ``scan_en`` free (``make
  check-models``). On release run r3 the worst difference is 2.46 ps
  (``act_valid`` hold at TT). The models time the scan outputs in ``func``
  too, where the netlist holds them at 0.
- AXI output bits that the register map holds at 0 (``axi_bresp[0]``,
  ``axi_rresp[0]``, ``axi_rdata[3]`` and ``axi_rdata[11]`` to
  ``axi_rdata[31]``, and in release 1.0 ``axi_rdata[2]`` too) have no arc.
  The pair states their value by case analysis, so that its ports behind them
  are not untimed, and a parent must do the same.
- The views are written with ``scan_en`` free, so they carry the arcs of both
  modes. Case analysis on ``scan_en`` in the parent picks the mode.
- The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics, up to rounding in a few hundred values.
- The views carry no power. The power figure below comes from the workload
  run of the block.


Release 1.5: the long-token derivative
======================================

Release 1.5 adds ``oise_mxu_long``, a derivative for a tensor core that
runs tokens of up to 4,096 elements (Oise-MXU specification, section
Release 1.5). It is a cell of its own, because two of its ports are wider,
and is signed off at 938 ps only (``oise_mxu_long``, and the abutted pair
``mxu_pair_long``). A parent that moves from release 1.3 to it changes the
following:

- Ports. ``chain_in_addr`` and ``chain_out_addr`` have 10 bits. Every other
  port, width, clock and budget is release 1.3's (Oise-MXU interface,
  section Long-token derivative).
- Chain map. With ``addr[7]`` = 0 a beat writes a weight word of half
  ``addr[6]`` and row {``addr[9:8]``, ``addr[5:0]``}, address 128 writes the
  scales, and every other address with ``addr[7]`` = 1 writes nothing.
  Release 1.3's weight images load unchanged with ``addr[9:8]`` at 0, and
  rows 64 to 255 take the upper two bits.
- TOKEN_LEN. It holds bits 12 to 0 and takes 256 to 4,096 in steps of 16.
  Release 1.3 refuses 1,040 to 4,096 with SLVERR.
- Pitch. The die is 286.848 x 179.28 um, so instance k of the column stands
  179.28 um lower than instance k - 1. That is 3,735 M4 pitches and 664 rows,
  so every west and east pin stays on the parent's M4 tracks.
- Pins. The order on every edge is release 1.3's, with the two address bits
  after bit 7:

=====  ======================================  ===========  ========================
edge   ports                                   layers       position
=====  ======================================  ===========  ========================
north  ``chain_in_*``, ``pt_in`` (1,312)       M5, M7       x = 44.1 to 283.9 um
south  ``chain_out_*``, ``pt_out`` (1,312)     M5, M7       x and layer of the input
west   ``act_*`` (258)                         M4           y = 20.1 to 69.9 um
east   ``res_*``, ``axi_*``, clocks, resets,   M4           y = 90.3 to 176.8 um
       scan (265)
top    ``VDD``, ``VSS``                        M8 straps    32 and 33, 5.4 um apart
=====  ======================================  ===========  ========================

The clock, reset and scan enable pins stand at y = 109.7 to 112.3 um on the
east edge, above the SRAM row. A0 and A1 stand 3 um in from the west edge, so
the activation wires cross over A1 on M5 and M6 inside the block; the LEF
blocks M1 to M8 over the whole outline as in release 1.3. The views folder is
``build/oise_mxu_long/views``, with files named after the cell
(``oise_mxu_long.lef``, ``oise_mxu_long_ss.lib`` and so on) and the base
grade's two SDCs, ``oise_mxu_long_func.sdc`` and ``oise_mxu_long_shift.sdc``.

The pair's latency table (``constraints/mxu_pair_long_latency.sdc``, named
by the sign-off configuration's ``PAIR_LATENCY_TABLE``) was measured on the
long-token pair, and bounds its ports as follows (in ns). The pair's
constraints take ``CELL`` = ``oise_mxu_long`` as well, since its AXI read
data drives bits 11 and 12:

==========================  ==================  ===================
ports                       input delay         output delay
==========================  ==================  ===================
``chain_*``, ``pt_*``       0.3144 to 0.5922    -0.2172 to 0.0606
``act_*``, ``res_*``,       0.3144 to 0.6872    -0.2172 to 0.1556
clocks, ``rst_n``, scan
``axi_*``                   0.3378 to 1.0694    -0.2244 to 0.5072
every port in ``shift``     0.3378 to 4.2172    -0.2172 to 3.6622
==========================  ==================  ===================

The bounds lie about 4 ps later than release 1.3's, since the derivative's
trees are longer.

The layout runs and their figures are in record 027 of ``runs/``, and
release 1.5's release run in record 028.

Release 1.4: the compact derivative
===================================

Release 1.4 adds a compact derivative of the release 1.3 block for a tensor
core that runs at 1,200 MHz and places its 16 instances at a smaller pitch.
The RTL, ports, register map, pin order on every edge and every port cycle are
those of release 1.3. Only the layout differs: the die is 203.904 x 127.44 um
(release 1.3: 231.552 x 144.72 um), so instance k of the column stands
127.44 um lower than instance k - 1. The derivative is signed off at the
1,200 MHz grade only (``oise_mxu_compact_1200``, and the abutted pair
``mxu_pair_compact_1200``). Release 1.3's outline stays signed off at both
grades, and its views are unchanged (Oise-MXU specification, section
Release 1.4).

=====  ======================================  ===========  ========================
edge   ports                                   layers       position
=====  ======================================  ===========  ========================
north  ``chain_in_*``, ``pt_in`` (1,310)       M5, M7       x = 40.0 to 201.8 um
south  ``chain_out_*``, ``pt_out`` (1,310)     M5, M7       x and layer of the input
west   ``act_*`` (258)                         M4           y = 1.6 to 31.2 um
east   ``res_*``, ``axi_*``, clocks, resets,   M4           y = 3.0 to 125.3 um
       scan (265)
top    ``VDD``, ``VSS``                        M8 straps    23 each, 5.4 um apart
=====  ======================================  ===========  ========================

The derivative's height is 2,655 M4 pitches and 472 rows, so the column keeps
every west and east pin on the parent's M4 tracks, as with release 1.3. The
clock, reset and scan enable pins stand at mid-height on the east edge, at
y = 63.2 to 64.2 um. The pin positions as placed come with the views.

Each outline has its own views folder, built by the same flow
(``make final`` with ``OUTLINE=base`` or ``OUTLINE=compact``), and a manifest
that names the run and the commit:

======================  ============================  ================================
view                    release 1.3                   release 1.4 derivative
======================  ============================  ================================
folder                  ``build/oise_mxu/views``      ``build/oise_mxu_compact/views``
outline                 231.552 x 144.72 um           203.904 x 127.44 um
SDC                     ``oise_mxu_*`` (938 ps) and   ``oise_mxu_1200_*`` (833 ps)
                        ``oise_mxu_1200_*`` (833 ps)  only
GDS, LEF, Liberty,      of that outline               of that outline
netlist, SPEF, pin
files, scan chains
======================  ============================  ================================

Both outlines' views name the cell ``oise_mxu``, the module that the RTL and
the pair instantiate, so a parent reads one outline's folder and never both.
The Liberty ``area`` of either is the cells and SRAMs (about 18,270 um2), not
the die; the LEF gives the size.

The derivative's abutted pair is 221.184 x 272.16 um, with the same ring of
8.64 um as release 1.3's and M5 straps at the blocks' own 4.32 um pitch. Its
latency table (``constraints/mxu_pair_compact_latency.sdc``, named by the
sign-off configuration's ``PAIR_LATENCY_TABLE``) was measured on its own
routed pair, and bounds its ports as follows (in ns):

==========================  ==================  ===================
ports                       input delay         output delay
==========================  ==================  ===================
``chain_*``, ``pt_*``       0.3009 to 0.5812    -0.2062 to 0.0741
``act_*``, ``res_*``,       0.3009 to 0.6762    -0.2062 to 0.1691
clocks, ``rst_n``, scan
``axi_*``                   0.3180 to 1.0555    -0.2105 to 0.5270
every port in ``shift``     0.3180 to 4.2062    -0.2062 to 3.6820
==========================  ==================  ===================

For a parent moving from release 1.3 to the derivative, the changes are the
instance pitch (127.44 um), the pin positions on every edge (same order and
layers), 23 in place of 26 M8 straps per net, the SRAM positions inside the
block, and the pair's port bounds above, which are about 10 ps earlier
because the derivative's trees are shorter. The figures of the derivative's
release run, r11, are in record 026 of ``runs/``.

Release 1.3
===========

Release 1.3 adds the 1,200 MHz grade: the same block at ``clk`` 833 ps and
``axi_clk`` 1,666 ps. A parent sees the ports, budgets in ps, register map,
pins, pin order, outline and supply straps of release 1.2, and every port
cycle is the same, with one intended exception: ``res_data`` no longer changes
during a core reset that lands while a result enters the queue (release 1.2
could show that dropped result with ``res_valid`` low, against the Oise-MXU
interface). ``act_ready``, ``res_valid`` and ``res_data`` now leave straight
from registers at their pins. One layout serves both grades, with an SDC per
grade and mode (section Hand-off views), and the pair's port bounds are those
of section The pair.

The power on the workload run is 62.8 mW at 938 ps and 68.4 mW at 833 ps, of
which the logic takes 34.8 and 39.1 mW (release 1.3's goals: 35.4 and
39.9 mW), and the cell area is 7,641.9 um2. The block's static IR drop is
0.74% and 0.83%. The Liberty models lie within 2.03 ps of extraction.

Release 1.2
===========

Release 1.2 has the function of release 1.1, DONE included, laid out again
from RTL to take power out (Oise-MXU specification, section Release 1.2). A
parent sees the same ports, budgets, register map, pins, pin order, outline
and supply straps as in release 1.1. Inside, each SRAM's clock is gated by
its chip enable, and the clock tree is built of smaller buffers. The timing
views, the netlist, the parasitics and the GDS are new, and the views gain
the scan description (section Scan). The spare cells stand as in release 1.1,
and since DONE is now synthesized, all 276 of them are free.

The power on the workload run falls from 71.3 to 60.2 mW, almost all of it in
the SRAMs, whose figure rests on the typical-only abstract. A column of 16
draws about 0.96 W at that rate, against 1.14 W with release 1.1. The
logic's share is 32.2 mW, about what it was, and misses the release's own goal
of 29.1 mW (specification, section Power goals). The block's static IR drop is
0.77%, against 0.87% in release 1.1.

Figures of release 1.2
----------------------

The figures of the block of release 1.2 as handed off, from release run
r7 (record 020 in ``runs/``). The section Figures below gives those of
release 1.3.

=======  ======  ========  ========  ========  =======
clock    corner  mean      earliest  latest    skew
=======  ======  ========  ========  ========  =======
clk      SS      296.4 ps  280.1 ps  317.1 ps  37.0 ps
clk      TT      219.4 ps  205.9 ps  235.5 ps  29.6 ps
clk      FF      175.2 ps  163.4 ps  189.6 ps  26.2 ps
axi_clk  SS      302.9 ps  295.6 ps  308.9 ps  13.3 ps
axi_clk  TT      222.4 ps  216.6 ps  227.0 ps  10.4 ps
axi_clk  FF      175.0 ps  170.0 ps  179.1 ps   9.1 ps
=======  ======  ========  ========  ========  =======

The 1,842 port registers of ``clk`` lie within 15.5 ps of its mean at SS, and
the 75 of ``axi_clk`` within 7.3 ps. The scan chains hold 7,242 flops: chains
0 to 14 on ``clk`` hold 476 or 477 each and chain 15 on ``axi_clk`` holds 97.

==========================================  ==========================
figure                                      value
==========================================  ==========================
block power on the workload run, 938 ps     62.8 mW
of which the seven SRAMs                    28.1 mW
block power on the workload run, 833 ps     68.4 mW
of which the seven SRAMs                    29.3 mW
block static IR drop (limit 1.0%)           0.74% at 938 ps, 0.83% at
                                            833 ps (5.8 mV)
pair grid static IR drop (limit 2.0%)       0.81% at 127.8 mW (938 ps),
                                            0.88% at 139.1 mW (833 ps)
==========================================  ==========================

The SRAM part comes from the typical-only view of the macro and the 2.5 mW per
macro that the limits add, so it is an estimate, and so is the total. At this
figure the column of 16 draws about 1.0 W at 938 ps and 1.1 W at 833 ps.
