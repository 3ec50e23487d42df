007: hold delay cells by cause
==============================

Hold at FF is closed mostly with the kit's delay cells (HB1xp67 to
HB4xp67). Release run r1 held 7,726 of them among 53,080 cells, more than the
6,000 hold and repair buffers of the plan. We split them by the endpoint that
each one serves, fixed the large classes at their cause, and rebuilt the
block before and after.

The split comes from ``make report-delay-cells`` (``scripts/delay_cells.tcl``
on the final database and its extracted parasitics). A delay cell is any HB
cell, and any buffer that hold repair inserted. Each one is followed forward
to its endpoints and back to its startpoints, and counted once, in the order
scan shift, SRAM, crossing, band, other port, register to register. Port
buffers that repair resized into delay cells, or that placement made delay
cells, are counted too and shown in a column of their own, since every port
needs its buffer anyway.

Runs
----

Each run had a build folder of its own, under the name below.

=============  ==================================================================
run            what was built
=============  ==================================================================
h-before       a clean clone of main at ``eb2ddc1``, through routing, ECO and fill
h-a1           this branch after the merge of main (``b94321b``), the same stages
h-after        this branch at ``5125aa7``, from a clean build folder. Later
               commits up to the second merge of main change only comments,
               the report, the checks and the pair's files.
h-before2      a clean clone of main at ``2ee87ce``, after main moved again
h-m            this branch after that second merge (``bbffd5c``)
=============  ==================================================================

Every layout ran with 4 threads. Sign-off figures come from ``signoff run
signoff/oise_mxu.toml --only slack,electrical`` and ``--only power``, each
into its own folder, on the final DEF of each run.

Causes and fixes
----------------

Scan shift. The chains were stitched by location in horizontal strips, so
neighbours in a chain often hung on different clock gates, and each such step
saw the skew between two gated branches. Most SI pins then took one or two
delay cells. The flops of each clock branch now stay together on one path,
snaked through in 5.4 um bands, and the path is cut into 15 chains of equal
length (59 branches of ``clk``). The scan flush still passes on all 16
chains.

Band inputs. A chain or pass-through input goes straight to its register, and
its hold check counts from the early arrival at the budgets' reference
register to the late arrival at its own, with no reconvergence credit. That
is about 38 ps at FF before any wire, and repair stacked two or three small
delay cells behind a plain port buffer. The port buffer of every input that
drives one register (the band and ``act_data``, 1,563 inputs) is now
HB4xp67, which gives about 37 ps at FF, so the class is almost all port
buffers.

Hold margins. Repair after the tree and on global routes kept 5 ps on top of
the constraints' 10 ps hold uncertainty, and so padded ends that met. Both
now aim at zero, and on global routes just below it (``-hold_margin -0.1``),
because a margin of zero or more also pads ends that meet narrowly. The same
padding came from the ECO. On h-a1 its repair with a 2 ps margin found one
end under the margin and still inserted 855 delay cells, 403 of them on band
inputs that had about 10 ps at FF before it (``pt_in[141]`` had 9.8 ps and
left with 22.7). The ECO now repairs only the ends under its margin, and pads
none. On h-after it found 73 ends under 8 ps and inserted 60 cells. The
repair's own lines for both runs are kept with the tools (``tools/``).

The report's lines for the band and register paths, h-a1 and then
h-after::

    chain and pass-through band             1714         1309    157.13      39.3       8.5
    register to register                     350            0     20.44      38.6      16.1

    chain and pass-through band             1322         1309    134.27      38.3       8.0
    register to register                     113            0      6.62      31.2      11.0

Fast corner only. Every delay cell left serves FF. The worst hold slack at SS
through a delay cell of any class is 22.9 ps or more on h-after, so none was
added for SS. We also tried to take the padding out of the repair after the
tree, or to leave hold to global routing and the ECO. Both saved about 50
cells (2,015 and 2,021 against 2,071 in the flow's own count) and made the
ECO route three times as many nets (964 and 1,023 against 337), so neither
was kept. Those two runs used 2 threads and are not in the table.

The hold margin
---------------

With the ECO's old 2 ps margin, h-a1 signed off at +2.9 ps at FF (shift).
That is under +5 ps, which puts the pair at risk, because flat timing of the
pair can read hold inside a block up to 6 ps worse than the block alone. The
ECO therefore keeps 8 ps, which is those 6 ps and 2 ps for the sign-off
timer. Its cell and wire delays differed from the flow's by about 1 ps on the
one path that we took apart (below).

Sign-off still reads input ports lower. On h-after the worst end is
``pt_in[713]`` at +1.8 ps (shift, FF), which the flow reads at +8.0 ps with
``scan_en`` free and +5.9 ps in shift at FF alone. Of that last gap, 4.2 ps
is the reference register of the input budgets: sign-off takes
``u_chain.chain_out_data[225]`` (167.7 ps early at FF), the flow
``gen_column[7].u_column.dot[10]`` (171.9 ps). Cell and wire delays agree
within about 1 ps. We left it, because in the pair the chain and pass-through
inputs become abutted paths, timed flat, and the pair's own ports have
budgets of their own. Register paths read +7.2 ps at worst in the flow at FF
alone, in either mode.

We checked the choice on the pair. With the views of h-after, the pair was
laid out again and timed flat (``make pair-flat-timing``). The whole pair
reads +7.2 ps of hold at FF, in func and in shift, on
``u_chain.chain_out_data[3]`` to ``u_weight_buf.write_data[3]`` inside each
block, which is what the block alone reads on that path. The paths between
the blocks keep +81.7 ps. The pair's latency table was generated again from
this pair (``make pair-latency``), since the block's trees had moved by up to
4 ps (``axi_clk`` early at SS from 313.2 to 317.2 ps), and the flat timing
fails on the old one. The pair's layout itself ran with the old table, and
its sign-off was not run. Its fill also needed SLVT fillers, because repair
had sized five of its port buffers into SLVT.

Results
-------

Delay cells by class (report-delay-cells, final database of each run):

=====================================  ===============  ===============  ===============
class (of them port buffers)           h-before         h-a1             h-after
=====================================  ===============  ===============  ===============
scan shift (SI pins)                   2,800 (15)       96 (5)           72 (4)
SRAM input pins                        57               10               4
crossings between clk and axi_clk      16               13               6
chain and pass-through band            2,241 (750)      1,714 (1,309)    1,322 (1,309)
other port paths                       617 (32)         724 (271)        595 (273)
register to register                   1,026            350              113
total                                  6,757 (797)      2,907 (1,585)    2,112 (1,586)
inserted by repair                     5,960            1,322            526
=====================================  ===============  ===============  ===============

The block:

=======================================  ===========  ===========  ===========
figure                                   h-before     h-a1         h-after
=======================================  ===========  ===========  ===========
cells (without taps and fillers)         52,413       48,846       48,051
cell area, taps included                 7,429 um2    7,208 um2    7,162 um2
power on the workload run (TT)           72.29 mW     not run      71.50 mW
setup slack at SS (sign-off)             +29.6 ps     +36.9 ps     +37.2 ps
hold slack at SS (sign-off)              +26.6 ps     +23.7 ps     +9.5 ps
hold slack at FF, func / shift           +5.5 / +4.2  +4.1 / +2.9  +3.5 / +1.8
SLVT share (flow report)                 18.4%        21.3%        21.7%
router violations after the ECO          0            0            0
=======================================  ===========  ===========  ===========

Hold at SS falls to +9.5 ps (``scan_in[12]`` to an SI pin), since no end is
padded past its margin any more. The power falls by 0.79 mW (1.1%), almost all
of it in combinational cells (18.71 to 17.72 mW). The SRAMs take 38.9 mW in
both runs.

After the second merge of main
------------------------------

Main moved during this work (result port, assertions, CI). After merging it
(``bbffd5c``) we built main's head (``2ee87ce``, run h-before2) and the merged
branch (h-m) through fill, and ran the report on both. Only h-m got the
sign-off timing run, below.

=====================================  ===============  ===============
class (of them port buffers)           h-before2        h-m
=====================================  ===============  ===============
scan shift (SI pins)                   2,714 (13)       83 (4)
SRAM input pins                        296              88
crossings between clk and axi_clk      56               24
chain and pass-through band            2,999 (816)      2,438 (1,307)
other port paths                       630 (56)         679 (312)
register to register                   690              125
total                                  7,385 (885)      3,437 (1,623)
cells                                  51,842           47,819
cell area, taps included               7,390 um2        7,128 um2
=====================================  ===============  ===============

The band takes 1,131 inserted cells on h-m, against 13 on h-after. Its
registers now stand 2.3 ps behind the clock's mean at FF (177.8 against
175.5 ps, up to 187.8), where they stood 2.5 ps ahead on h-after. The ECO
found 845 ends under its 8 ps, nearly all band inputs, and inserted 857
cells. This is the band's cause that is still open: the tree builder does not
hold the band registers at or ahead of the mean, and a shift of about 5 ps
there cost about 850 cells at this margin. Leaves of their own for the band,
hung a few ps ahead of the mean as the SRAM clock pins are, are the next
step. They were not tried here, and the 25 ps that port registers may stand
from the mean bounds how far ahead they can go.

On h-m the sign-off command's slack and electrical checks passed, with setup
at +35.4 ps at SS and hold at +22.2 ps at SS and +7.3 and +6.4 ps at FF (func
and shift). The worst end in func is a register path
(``u_weight_buf.gen_scale[1].scale_value[68]`` to
``u_ctrl.context_scales[68]``), which sign-off reads 0.7 ps under the ECO's
8 ps, as the margin allows for. Power, the scan flush, the floorplan check
and the pair were not run on h-m or h-before2.

Classes left as they are
------------------------

The band holds 1,309 port buffers and 13 other cells. An earlier clock for
the band registers would let plain buffers serve, with no fewer cells, and
the band registers already stand 2.5 ps ahead of the clock's mean at FF
(179.1 against 181.6 ps).

Other port paths keep 322 inserted cells, nearly all on ``act_data``. Its
check needs about 46 ps at FF with the 8 ps margin, and HB4xp67 gives 37, so
one small cell remains per input. The one measured path, ``act_data[160]``,
is launched at 171.9 ps and captured at 193.0 ps at FF. An earlier leaf for
the ``u_act_in`` input registers would remove most of them. It was not tried.

SRAM pins (4 cells), crossings (6) and register-to-register paths (113) are
small now.

Checks
------

On h-after the sign-off command's slack and electrical checks passed (36 and
13 items), as did power. In the checks that CI runs after placement, the
placed netlist is equivalent to the RTL (``equiv-place``), the cell check
passes, and the early sign-off run passes placement, exceptions, constrained
and sdc. The scan flush passed (16 chains, 1,435 outputs
compared, 7,191 flops probed). The floorplan check first failed on one item::

    FAIL 1310 chain and pass-through registers in the band under their pins: chain_out_valid at 144.7, 29.2 um down

It had judged the register of the core reset behind the gate on
``chain_out_valid`` (``u_ctrl.rst_weight_n``), which stood 32 um down on main
by chance, in place of ``u_chain.forward_valid``, which stands in the band in
both runs. The check now takes the chain's register, its new self-test moves
that register 13 um up and fails as it should, and it passes 28 of 28 on
h-after and on h-before.

Not run on these builds: the whole sign-off (DRC, LVS, IR drop and the
rest), the clock window check, the checks of the hand-off views
(``check-views``, ``check-models``) and ``check-reset-x-netlist``. The views
of h-after were written for the pair and not checked.
