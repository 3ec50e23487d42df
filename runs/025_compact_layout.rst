025: the compact derivative's layout, runs k0, k1 and kp1
=========================================================

Run k1 is the first layout of the release 1.4 derivative:
``make OUTLINE=compact THREADS=8 place``, then the tree and global route, then
``final`` on 308f177, with release 1.3's netlist (the same synthesis, 43,522
cells) in the 203.904 x 127.44 um outline. The SRAMs stand as release 1.3's
rule places them in a core under 144 um (A0 and A1 on the west edge, A2 at the
south edge east of the activation logic, the weight SRAMs as two stacked
back-to-back pairs against the south edge), the register band 28 um below the
north edge, the M5 and M6 straps at 4.32 um, and a placement density of 0.68
(Oise-MXU specification, section Release 1.4). Every stage was judged before
the next one started, against release 1.3's release run r9 at the same
stage.

========================================  ===================  ===================
figure                                    r9 (release 1.3)     k1 (compact)
========================================  ===================  ===================
starting utilization, cells and SRAMs     54.5%                70.5%
worst setup after placement, ps           -90.0                -65.7
total negative slack after placement, ps  -278.0               -98.7
worst setup after the tree, ps            -36.3                -51.1
worst setup at global route, ps           0 (met, +22.5 max)   0 (met, +15.8 max)
hold at global route, ps                  +1.2                 +0.3
global route edges over adjusted          111, all with free   69, all with free
capacity                                  tracks               tracks
router violations after the last pass     0                    0
final setup / hold at FF (flow), ps       +15.4 / +7.0         +16.0 / +6.6
cells, final                              51,276               51,435
delay cells (hold), final                 2,542                2,524
of them in the register band              1,482 (143.5 um2)    1,428 (140.4 um2)
SLVT share, final                         13.3%                9.9%
========================================  ===================  ===================

The tighter outline shortened the wires more than it crowded them. After
placement the worst path (``act_ready_port``'s cone) was 24 ps better and the
total negative slack two thirds smaller. After the tree the repair left a
worse figure on the same cone, but global route closed every endpoint with
+15.8 ps in hand, and the router finished with no violation after three
passes. Our congestion map (``route/congestion.txt``) counts more edges over
all their tracks than r9's, 62 on M3, 79 on M4, 38 on M5 and 48 on M7; the
vertical ones lie at x > 200 um and y = 20 to 70 um, where the easternmost
pass-through bits run down through the east strip, and the M4 ones at the
SRAMs' pin faces. The router closed them all.

The register band did not cost the hold that the plan feared (R53 in the
design review). Its delay cells fell by 54 and 3.1 um2 against r9, and the
band's worst hold at FF stayed at +6.6 ps, so the pass-through registers stay
on the clock's mean and the advance is held in reserve. Register-to-register
delay cells rose from 193 to 270, so the total fell by 18 only.

Grid. Run k0 built the same outline with release 1.3's 5.4 um strap pitch,
to the tree only (``STRAP_PITCH_UM=5.4``), to judge the pitch before routing.
``make placed-ir`` times the grid after the tree with every cell at an
activity of 0.1 (52 mW in each block), so it compares grids, not power:

=============================  =========  =========
grid after the tree            VDD        VSS
=============================  =========  =========
r9, 5.4 um                     0.61%      0.68%
k0, compact at 5.4 um          0.85%      0.79%
k1, compact at 4.32 um         0.68%      0.61%
=============================  =========  =========

At 4.32 um the compact grid carries the same current with release 1.3's
drop, so the pitch stands. The sign-off run of k1 on the workload gave 0.75%
on VDD and 0.82% on VSS (r9 at 833 ps: 0.83%).

Sign-off. ``signoff run signoff/oise_mxu_compact_1200.toml --record`` on k1
gave SIGNOFF PASS (28 passed) and wrote the derivative's rows of
``runs/signoff.csv``::

    figures: cell_area_um2=7644.1 wire_length_um=5.9579e+05 power_mw=68.753
    setup_slack_ns=0.022218 hold_slack_ns=0.005169 macro_power_estimate_mw=29.333 logic_power_mw=39.42
    SIGNOFF PASS oise_mxu_compact_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +22.2 ps (r9 +31.8), hold at FF +6.9 ps in ``func`` and
+5.2 ps in ``shift`` (r9 +6.8), skew 37.6 ps (32.1), port registers within
21.4 ps of their mean (14.9, against 25), wire 595,792 um (624,474). Logic
power is 39.42 mW against the 39.9 mW goal (r9 39.1 mW), and the cell area
7,644.1 um2 against 7,710 um2. The reset's ``clk`` to ``axi_clk`` crossing
into ``core_reset_seen`` has +8.4 ps of hold at FF with its 40 ps of
uncertainty (record 024).

The pair, run kp1. Two k1 blocks abut in a pair of 221.184 x 272.16 um with
release 1.3's 8.64 um ring, built by ``make OUTLINE=compact pair-final``
with a copy of release 1.3's latency table, then measured
(``pair-latency``) and built again under its own table, which gave the same
DEF and GDS and the same table: clk 300.9 to 348.8 ps at SS and 179.4 to
206.2 ps at FF, about 10 ps below release 1.3's. Its router ended with no
violation. Flat timing with the hook of record 024 judges every endpoint
(37,716 in ``func``, 37,748 in ``shift``):

=========  ==================  ==================  ==================
corner     whole pair, setup   whole pair, hold    between the blocks
=========  ==================  ==================  ==================
SS         +5.3 ps             +25.3 ps            +306.7 / +168.9 ps
TT         +102.3 ps           +13.8 ps            +463.5 / +115.4 ps
FF         +144.2 ps           +3.6 ps             +546.8 / +82.7 ps
=========  ==================  ==================  ==================

The worst hold of the pair is the reset crossing into ``u_south``'s
``core_reset_seen`` (+3.6 ps at FF), 4.8 ps under the block alone because the
pair's buffers delay ``axi_clk`` to ``u_south`` more than ``clk``. It meets
the constraints' 40 ps, with little to spare. The worst setup is
``res_*_ready`` into the block (+5.3 ps at SS).

Not checked here: the pair's sign-off ran after this record (record 026
gives its verdict), and k0 was not routed.
