021: baseline of the 1,200 MHz grade, runs b0, r7 at 833 ps and the r7 pair
==============================================================================

Before any RTL change we timed release 1.2 at 833 ps three ways: run b0 laid
out the RTL of release 1.2 with the grade's constraints through placement and
the clock tree (``make cts THREADS=8`` on c07989d, estimated wires), and the
routed and extracted databases of release 1.2's run r7, block and pair, were
timed again at 833 ps with their own parasitics. Block timing is at SS in the
functional mode with ``scan_en`` held at 0 (scripts/endpoint_slack.tcl, grouped
by scripts/endpoint_groups.py). The layout constraints of b0 still timed setup
from ``scan_en`` to the 3,000 scan enables. That path failed by 55 ps after
placement although both sign-off modes hold ``scan_en`` constant, so its setup
is cut in the layout constraints from c864217 on.

================================  ===========  ===========  ============
figure                            b0 placed    b0 tree      r7 at 833
================================  ===========  ===========  ============
clocks                            ideal        propagated   propagated
worst setup slack, ps                  -28.0        -83.0         -80.8
total negative slack, ps                -529      -15,170       -23,431
failing endpoints                         74          439           624
================================  ===========  ===========  ============

Failing endpoints by unit and register stage (worst slack in ps, count):

====================  ========================================  ============  ============
unit                  stage (register)                          b0 tree       r7 at 833
====================  ========================================  ============  ============
rescaler              4, accumulator x scale (product_top)      -83.0 (14)    -80.8 (14)
rescaler              4, sticky of that product                 -65.7 (1)     -68.0 (1)
rescaler              2, s_a x s_w (scale_product_top)          -65.4 (14)    -55.3 (16)
rescaler              3, accumulator normalization              -23.8 (20)    -51.7 (20)
rescaler              5, FP16 rounding (out_data)               met           -42.7 (7)
rescaler              s_a formation (activation_exponent)       met           -39.2 (7)
rescaler              s_a formation (activation_significand)    met           -18.1 (3)
quantizer             2, 11 x 24 product (product_top)          -77.3 (270)   -80.6 (301)
quantizer             1, classification (lane_zero)             met           -42.4 (15)
quantizer             1, classification (lane_saturate)         met           -36.7 (16)
quantizer             3, FP32 round and align (integer_part)    met           -2.0 (2)
MAC columns           1, products and group sums (group_sum)    -72.5 (117)   -75.6 (123)
MAC columns           3, accumulator                            met           -57.5 (27)
MAC columns           3, sum register                           met           -56.0 (24)
MAC columns           2, dot product                            -18.1 (1)     -47.2 (7)
divider               remainder                                 -6.2 (1)      -44.9 (11)
divider               quotient                                  met           -12.7 (1)
activation input      magnitude tree level 2 (tree2_max)        met           -20.8 (14)
activation input      magnitude tree level 1 (tree1_max)        met           -15.3 (11)
control               status_nonfinite                          met           -17.3 (1)
control               reads_ahead                               met           -14.3 (2)
output port           act_ready                                 -6.7          -2.2
====================  ========================================  ============  ============

Quantizer stage 4 and every other unit had positive slack in both. r7's
endpoints within 105 ps of its critical slack at 938 ps (+24.3 ps) are the
same groups: rescaler 89, quantizer 373, MAC columns 233, divider 14,
activation input 38, control 3 and two output ports. As the plan expected,
every one of them fails at 833 ps as laid out, and so do a few more once the
layout is redone (the columns' accumulator and dot stages after the tree).

Stage slack of the quantizer in r7 at 833 ps: stage 1 -42.4, stage 2 -80.6,
stage 3 -2.0, stage 4 positive. So stage 3 has no room for the 35-bit
addition that a carry-save product would move into it, and work has to leave
stage 3 for stage 4 as well. The rescaler's stages stand at -55.3 (2), -51.7
(3), -80.8 (4) and -42.7 (5), with its s_a formation at -39.2.

Other groups that the plan named: the SRAM clock gates' enables have +80.3 ps
at worst (weight SRAM b1h0, r7 at 833) and +170.2 ps in b0; the activation
write data into the three SRAMs +209.6 ps; the divider's remainder -44.9 ps in
r7 and -6.2 ps in b0 after repair at 833 ps.

In b0 the clock tree costs about 55 ps against ideal clocks. The worst
quantizer stage-2 path launches from a register behind the normalize stage's
clock gate at 322.8 ps and is captured behind the product stage's gate at
277.1 ps (-45.7 ps of skew, 19.4 ps back as reconvergence pessimism), and its
11 x 24 product alone takes 780 ps. The same path in the tree stage of
releases 1.1 and 1.2 (runs r11 and r7 at 938 ps) shows the same -56 ps, so
the tree is not new, and the routed r7 has only -9.6 ps between those stages.

Pair ports (R40). r7's routed pair timed at 833 ps at SS with the pair's
constraints and latency table: worst -52.7 ps on ``act_south_ready`` and
-52.2 on ``act_north_ready``, then ``res_*_data`` from -21.8 ps and
``res_*_valid`` at -5.6 ps, 97 failing ports in all (2 ready, 90 data bits,
2 valid at the two blocks). At 938 ps the same pair has +52.4 ps.

SLVT share by unit (scripts/cell_units.py, every cell counted with the unit of
the nearest register that it feeds):

===============  =============  =============  ============
unit             1.1 (r11)      1.2 (r7)       change
===============  =============  =============  ============
MAC columns      2,977 (25.0%)  5,037 (41.9%)  +2,060
quantizer        1,794 (12.6%)  2,799 (19.7%)  +1,005
rescaler         743 (20.6%)    1,057 (29.7%)  +314
weight buffer    204            325            +121
others           549            589            +40
whole block      6,267 (13.2%)  9,807 (20.7%)  +3,540
===============  =============  =============  ============

The rise sits in the three datapaths that stand within 30 ps of critical, and
their final slack is the same in both releases (r11 +22.2 ps, r7 +24.3 ps at
938 ps), so repair spent more SLVT cells in 1.2 to reach the same slack. The
tree's skew on the worst quantizer path is the same in both (above), which
rules the clock tree out for that path. At the tree stage release 1.2's
netlist was 28 ps slower on it (+25.2 against +53.6 ps), so the cause lies in
synthesis of the 1.2 RTL, which remapped untouched datapath logic (record 019
saw the same effect of about 1% in area). We did not synthesize the 1.1 RTL
again with 1.2's script to confirm it.

What follows: the quantizer, rescaler and MAC column stages and the divider
are rebalanced between their existing registers, and ``act_ready``,
``res_valid`` and ``res_data`` come from registers beside their pins (R40).
