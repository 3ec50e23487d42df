020: release 1.2, runs r5, r6 and r7
====================================

Release 1.2 is the RTL of release 1.1 with DONE folded in, the SRAM clock
gates of record 016 and the clock tree of record 017 (run x2b), laid out from
RTL. Three ``make signoff`` runs led to it, each from a clean clone with
``THREADS=8``.

Run r5 (``--release``, commit ``d31dea2``) ran in a clone outside the
project's parent folder, so the sign-off command found no locked limits to
compare and left ``lock`` out. Its block passed every check but two: the logic
power goal (32.154 mW against 29.1 mW) and the record, whose rows were still
those of release 1.1. The pair's flat timing failed on its latency table::

    FAIL register latency of clk at ss is 310.3 ps early, the pair's constraints state 305.9 ps

``make pair-latency`` wrote the table again from r5's pair (commit
``198aba6``). Run r6 (``--record``, commit ``8ac9a58``) then laid the pair
out afresh on that table and measured ``axi_clk`` 318.8 ps early at SS
against 321.2 stated. A table of 318.8 gave a layout that measured 321.2
again: the pair's port budgets come from the table and move the pair's own
clock buffers by 2.4 ps either way, just beyond the check's 2 ps. The table
is now written as the mean of the measured and the committed value where they
lie within 5 ps, and its content is an input of the pair's layout stamps,
which it had not been (commit ``7892535``). At 320.0 ps the pair laid out
again passed its flat timing at every corner.

r6's block gave ``SIGNOFF OPEN``, 27 checks passed and the logic power goal
open as listed, our nine checks passed and the power breakdown ran; it wrote
the block's figures to the sign-off record. r6 was stopped before the pair's
sign-off, which would have read its stale pair. The pair laid out on the
settled table was signed off with ``--record`` on r6's block: ``SIGNOFF
OPEN``, 26 passed, with ``levels`` open because the block's own run is open::

    OPEN  levels       0 of 1 items passed, 0 s
            fail oise_mxu: build/signoff/oise_mxu/report.json says OPEN [open: listed at the block's level]

Commit ``c465c83`` carries both sets of figures, and release run r7 is
``make signoff RUN=r7 SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_CORES=12
MODEL_CHECK_JOBS=3`` in a clean clone of it.

Verdicts of r7
--------------

::

    == final passed
    == signoff-block FAILED
    == power-breakdown passed
    == check-views passed
    == check-scan passed
    == check-reset-x-netlist passed
    == check-cells-final passed
    == check-clocks passed
    == check-port-fanout passed
    == check-models passed
    == selftest-checks passed
    == selftest-port-fanout passed
    == pair-final passed
    == pair-floorplan-fails passed
    == pair-flat-timing passed
    == signoff-pair FAILED
    14 passed, 2 failed

The block (sign-off command, ``--release``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  slack        36 of 36 items passed, 346 s
    PASS  power        4 of 4 items passed, 1240 s
    PASS  ir           2 of 2 items passed, 1536 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail logic_power_mw: 32.154 (at most 29.1) [open: 32.154 mW on the workload at TT against the goal of 29.1 mW, ...]
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=7009.2 ... power_mw=60.248 ... setup_slack_ns=0.03185 hold_slack_ns=0.006829 ... logic_power_mw=32.154 macro_power_estimate_mw=28.093
    SIGNOFF FAIL oise_mxu (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars fail every open item, so the one listed goal makes the
block's verdict FAIL. The other 28 checks pass, the record among them, whose
figures equal r6's. r7's final DEF is the same file as r6's and as run x2b's.

The pair::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 59 s
    PASS  power        4 of 4 items passed, 586 s
    PASS  ir           2 of 2 items passed, 727 s
    PASS  drc          3 of 3 items passed, 1345 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail oise_mxu: build/signoff/oise_mxu/report.json says FAIL
    PASS  record       14 of 14 items passed, 0 s
    figures: ... cell_area_um2=264.07 wire_length_um=32911 power_mw=122.61 period_ns=0.938 setup_slack_ns=0.052197 hold_slack_ns=0.012938 ...
    SIGNOFF FAIL mxu_pair (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, goals, faults

The pair's only failure is ``levels``, which requires the block's own run to
have passed, and the block's run fails on its open goal alone. The two failed
steps of the run are therefore one cause, the logic power goal. Every step of
our own passed: the views, the scan flush through the views' ScanDEF, the
four-state reset on the netlist, the cells, the clock window, the port
fan-out, the Liberty models, the self-tests, the power breakdown, and the
pair's layout, floorplan check and flat timing. The run took 76 minutes.

Against release 1.1
-------------------

Release 1.1 is its changed block of release run r4 (power split of run p0,
record 015, which equals r4). Release 1.2 is r7. Timing and power are the
sign-off command's, insertion and the SLVT share our own checks', and the
power split ``make power-breakdown``'s.

========================================  ==================  ==================
figure                                    release 1.1, r4     release 1.2, r7
========================================  ==================  ==================
power on the workload run, TT             71.279 mW           60.248 mW
SRAMs (estimate, 17.5 mW of it added)     38.905 mW           28.093 mW
logic and clock network                   32.375 mW           32.154 mW
clock tree and gates                      3.747 mW            3.566 mW
flops, gated / ungated                    6.043 / 4.902 mW    6.099 / 4.876 mW
delay cells                               1.100 mW            1.052 mW
port buffers                              2.485 mW            2.566 mW
datapath                                  14.054 mW           13.950 mW
spare cells and ties                      0.044 mW            0.044 mW
internal / switching / leakage            35.82 / 16.96 /     24.99 / 16.74 /
                                          1.00 mW             1.02 mW
synthesized cells                         39,215              38,963
routed cells                              47,517              47,460
cell area                                 7,054.3 um2         7,009.2 um2
delay cells, scan / SRAM / crossings      98 / 28 / 22        102 / 64 / 25
delay cells, band / other ports           1,855 / 659         1,905 / 660
delay cells, register to register         271                 83
delay cells, all                          2,933               2,839
setup slack, func, SS / TT / FF           +31.1 / +217.7 /    +31.9 / +221.4 /
                                          +270.1 ps           +266.1 ps
setup slack, shift, SS                    +5,609 ps           +5,654 ps
hold slack, func, SS / TT / FF            +22.2 / +13.0 /     +24.0 / +13.4 /
                                          +6.6 ps             +7.2 ps
hold slack, shift, FF                     +4.8 ps             +6.8 ps
clk insertion at SS (ours)                281.8 to 308.2 ps   280.1 to 317.1 ps
clk insertion at FF (ours)                170.4 to 187.9 ps   163.4 to 189.6 ps
axi_clk insertion at SS (ours)            291.4 to 294.5 ps   295.6 to 308.9 ps
skew (sign-off)                           26.2 ps             38.1 ps
port registers to their mean (sign-off)   10.7 ps             15.9 ps
static IR drop                            0.87% (6.1 mV)      0.77% (5.4 mV)
SLVT share (ours)                         13.2%               20.7%
Liberty against extraction (ours)         1.47 ps             4.53 ps
pair: setup SS / hold FF (sign-off)       +60.1 / +15.0 ps    +52.2 / +12.9 ps
pair: static IR drop, power               0.92%, 144.7 mW     0.78%, 122.6 mW
pair: chain paths flat, setup SS / hold   +326.5 / +83.3 ps   +344.2 / +87.0 ps
FF
========================================  ==================  ==================

The SRAM clock gates take 10.8 mW out of the SRAMs. The logic moves by
0.2 mW, the smaller tree buffers giving 0.18 mW in the clock network. Delay
cells between registers fell from 271 to 83 with the new placement, and the
band's rose by 50 with the smaller tree, whose arrivals spread more (skew
38.1 against 26.2 ps, within the 80 ps limit, with every port register
within 16 ps of its mean). The SLVT share rose to 20.7%, under the 28% limit;
its cause was not traced. The Liberty
models' worst port path, ``rst_n`` setup at SS, now lies 4.53 ps from
extraction, within the 5 ps limit.

Power by unit
-------------

From ``make power-breakdown`` on r7, in mW, with the SRAMs' part an estimate:

=============  =====  ======  ========  =====  ========  ========  ======
unit           clock  flops   flops     delay  port      datapath  SRAMs
                      gated   ungated   cells  buffers
=============  =====  ======  ========  =====  ========  ========  ======
u_quant        0.657  2.077   0.004     0.002  0.279     4.967     0
columns (8)    0.580  1.039   0.064     0      0.740     4.919     0
band           0.723  0       3.346     0.862  0.196     0.096     0
u_weight_buf   0.449  1.224   0.020     0.014  0.788     1.169     15.587
u_act_buf      0.363  0.490   0.221     0.019  0.013     1.615     12.506
u_ctrl         0.392  1.116   0.260     0.003  0.218     0.602     0
u_act_in       0.213  0.012   0.887     0.152  0.126     0.399     0
others         0.188  0.140   0.072     0      0.206     0.184     0
=============  =====  ======  ========  =====  ========  ========  ======

Five worst paths of the block
-----------------------------

From the sign-off command's timing reports of r7, setup and hold at each mode
and corner::

    Generated by scripts/worst_paths.py from build/signoff/oise_mxu/timing.
    
    mode   corner check  slack ns  startpoint                                      endpoint
    func   SS     setup    0.0318  u_quant.lane_significand[5][2]$_DFF_P_          u_quant.product_top[5][9]$_DFF_P_
    func   SS     setup    0.0333  u_rescale.accumulator_significand[6]$_DFF_P_    u_rescale.product_top[7]$_DFF_P_
    func   SS     setup    0.0336  u_rescale.accumulator_significand[6]$_DFF_P_    u_rescale.product_top[10]$_DFF_P_
    func   SS     setup    0.0337  u_rescale.accumulator_significand[6]$_DFF_P_    u_rescale.product_top[11]$_DFF_P_
    func   SS     setup    0.0352  u_quant.r_significand[4]$_DFF_P_                u_quant.product_top[10][9]$_DFF_P_
    func   SS     hold     0.0240  gen_column[1].u_column.dot_first$_DFF_P_        gen_column[4].u_column.group_last$_DFF_P_
    func   SS     hold     0.0240  u_weight_buf.rd_weights[19]$_DFF_P_             u_weight_buf.rd_weights[22]$_DFF_P_
    func   SS     hold     0.0258  u_quant.product_sign[13]$_DFF_P_                u_quant.align_sign[13]$_DFF_P_
    func   SS     hold     0.0262  u_quant.lane_significand[13][0]$_DFF_P_         u_quant.lane_significand[13][8]$_DFF_P_
    func   SS     hold     0.0263  u_ctrl.tag_bank[4]$_DFF_P_                      u_weight_buf.read_bank$_DFF_P_
    func   TT     setup    0.2214  u_act_in.in_valid$_SDFF_PP0_                    act_ready
    func   TT     setup    0.2348  u_result_out.data_select[0]$_DFF_P_             res_data[30]
    func   TT     setup    0.2382  act_valid                                       u_ctrl.bank_busy[0]$_DFF_P_
    func   TT     setup    0.2387  u_result_out.data_select[0]$_DFF_P_             res_data[28]
    func   TT     setup    0.2388  u_result_out.data_select[0]$_DFF_P_             res_data[29]
    func   TT     hold     0.0134  u_weight_buf.rd_weights[19]$_DFF_P_             u_weight_buf.rd_weights[22]$_DFF_P_
    func   TT     hold     0.0142  spare_axi_slave_0_flop_1                        spare_axi_slave_0_flop_2
    func   TT     hold     0.0144  gen_column[1].u_column.dot_first$_DFF_P_        gen_column[4].u_column.group_last$_DFF_P_
    func   TT     hold     0.0144  gen_column[7].u_column.accumulator[19]$_DFF_P_  gen_column[7].u_column.sum[19]$_DFF_P_
    func   TT     hold     0.0146  gen_column[0].u_column.dot_first$_DFF_P_        gen_column[2].u_column.dot_first$_DFF_P_
    func   FF     setup    0.2661  u_act_in.in_valid$_SDFF_PP0_                    act_ready
    func   FF     setup    0.2752  u_result_out.data_select[0]$_DFF_P_             res_data[30]
    func   FF     setup    0.2790  u_result_out.data_select[0]$_DFF_P_             res_data[28]
    func   FF     setup    0.2790  u_result_out.data_select[0]$_DFF_P_             res_data[29]
    func   FF     setup    0.2802  u_result_out.data_select[0]$_DFF_P_             res_data[26]
    func   FF     hold     0.0072  u_ctrl.context_scales[19]$_DFF_P_               u_weight_buf.gen_scale[0].scale_value[9]$_DFF_P_
    func   FF     hold     0.0073  spare_result_port_1_flop_1                      u_passthru.pt_out[987]$_DFF_P_
    func   FF     hold     0.0074  u_chain.chain_out_data[26]$_DFF_P_              u_weight_buf.write_data[26]$_DFF_P_
    func   FF     hold     0.0074  u_chain.chain_out_data[47]$_DFF_P_              u_weight_buf.write_data[47]$_DFF_P_
    func   FF     hold     0.0074  u_ctrl.tag_bank[4]$_DFF_P_                      u_weight_buf.read_bank$_DFF_P_
    shift  SS     setup    5.6542  u_chain.chain_out_data[188]$_DFF_P_             chain_out_data[188]
    shift  SS     setup    5.6591  u_quant.product_top[15][23]$_DFF_P_             scan_out[11]
    shift  SS     setup    5.6649  chain_in_hop[0]                                 u_chain.wr_valid$_SDFF_PP0_
    shift  SS     setup    5.6650  u_quant.q[89]$_DFF_P_                           scan_out[7]
    shift  SS     setup    5.6675  u_ctrl.rst_port_n$_DFF_P_                       act_ready
    shift  SS     hold     0.0240  gen_column[1].u_column.dot_first$_DFF_P_        gen_column[4].u_column.group_last$_DFF_P_
    shift  SS     hold     0.0240  u_weight_buf.rd_weights[19]$_DFF_P_             u_weight_buf.rd_weights[22]$_DFF_P_
    shift  SS     hold     0.0258  u_quant.product_sign[13]$_DFF_P_                u_quant.align_sign[13]$_DFF_P_
    shift  SS     hold     0.0262  u_quant.lane_significand[13][0]$_DFF_P_         u_quant.lane_significand[13][8]$_DFF_P_
    shift  SS     hold     0.0263  u_ctrl.tag_bank[4]$_DFF_P_                      u_weight_buf.read_bank$_DFF_P_
    shift  TT     setup    5.7456  u_quant.product_top[15][23]$_DFF_P_             scan_out[11]
    shift  TT     setup    5.7534  u_act_in.in_valid$_SDFF_PP0_                    act_ready
    shift  TT     setup    5.7546  u_chain.chain_out_data[188]$_DFF_P_             chain_out_data[188]
    shift  TT     setup    5.7553  u_quant.q[89]$_DFF_P_                           scan_out[7]
    shift  TT     setup    5.7559  chain_in_hop[1]                                 u_chain.wr_valid$_SDFF_PP0_
    shift  TT     hold     0.0134  u_weight_buf.rd_weights[19]$_DFF_P_             u_weight_buf.rd_weights[22]$_DFF_P_
    shift  TT     hold     0.0142  spare_axi_slave_0_flop_1                        spare_axi_slave_0_flop_2
    shift  TT     hold     0.0144  gen_column[1].u_column.dot_first$_DFF_P_        gen_column[4].u_column.group_last$_DFF_P_
    shift  TT     hold     0.0144  gen_column[7].u_column.accumulator[19]$_DFF_P_  gen_column[7].u_column.sum[19]$_DFF_P_
    shift  TT     hold     0.0146  gen_column[0].u_column.dot_first$_DFF_P_        gen_column[2].u_column.dot_first$_DFF_P_
    shift  FF     setup    5.7954  u_quant.product_top[15][23]$_DFF_P_             scan_out[11]
    shift  FF     setup    5.7981  u_act_in.in_valid$_SDFF_PP0_                    act_ready
    shift  FF     setup    5.8032  u_rescale.weight_scales[49]$_DFF_P_             scan_out[8]
    shift  FF     setup    5.8062  chain_in_hop[1]                                 u_chain.wr_valid$_SDFF_PP0_
    shift  FF     setup    5.8072  u_result_out.data_select[0]$_DFF_P_             res_data[30]
    shift  FF     hold     0.0068  pt_in[327]                                      u_passthru.pt_out[327]$_DFF_P_
    shift  FF     hold     0.0072  u_ctrl.context_scales[19]$_DFF_P_               u_weight_buf.gen_scale[0].scale_value[9]$_DFF_P_
    shift  FF     hold     0.0073  spare_result_port_1_flop_1                      u_passthru.pt_out[987]$_DFF_P_
    shift  FF     hold     0.0074  u_chain.chain_out_data[47]$_DFF_P_              u_weight_buf.write_data[47]$_DFF_P_
    shift  FF     hold     0.0074  u_ctrl.tag_bank[4]$_DFF_P_                      u_weight_buf.read_bank$_DFF_P_

The hand-off views
------------------

The manifest of r7 lists each view with its size, SHA-256, run and commit::

    file,bytes,sha256,run,commit
    oise_mxu.gds,102685494,411473dd340aef6f3eccba09ade80c9199bc2549476ee14b2b01603443d0a0b8,r7,c465c83
    oise_mxu.lef,481217,ec1ee5a83bd13f973622699e434cafa153b0ee22d78f8943de75de0270f21eaf,r7,c465c83
    oise_mxu.scandef,312078,d4cc77901a2677a8d2fb76b6c801f251675485dca043100a5a95347c82fc564d,r7,c465c83
    oise_mxu.v,5902065,bdc0a7b55fa83f51859e60fcd195d08cd409ed112a03cd6732495c492ef8c835,r7,c465c83
    oise_mxu_ff.lib,8335383,fe1f779c103f89942ef6b4197a80ff3ec98b96cbc85c599f4ca6b458b1fb615e,r7,c465c83
    oise_mxu_ff.spef,82403338,59cfcac7754fc9c121c596c88a6a0082f1786b2bb7dd4171348b7c08e218d974,r7,c465c83
    oise_mxu_func.sdc,1386240,ecec737400de56f9f2808228cfe8dcdb6c6bb8d0935290d6b4d1817e74cda934,r7,c465c83
    oise_mxu_shift.sdc,1389384,7af8886c3a7b064849add6a647bc7eb428b448b1df28599bfa0cec95516695fd,r7,c465c83
    oise_mxu_ss.lib,8298200,005e5afaeb03fc44a08eed50899810e5dfae6ca77b9c3f33626cb1c92793044b,r7,c465c83
    oise_mxu_ss.spef,82403331,bed9185151a902e8de26e4a2230ce16f37cc71b8d6f69eda5f7f0a051cf7c3f4,r7,c465c83
    oise_mxu_tt.lib,8468009,4e8f7c2244a5d1a4e39bb5776b732fec2c7735b5b84c321de542ffb088b8247e,r7,c465c83
    oise_mxu_tt.spef,82403283,06679e9b6c5db612ca2c0c92aa53275d231532d4e64f9b82dafeadd5ce7d2662,r7,c465c83
    pin_order.txt,1961,c45284f2dee5fabfb4144e027cb43b05946c3c13ffe9c534dbbda5213e16afbd,r7,c465c83
    pin_positions.txt,92762,f437cb3b42c754b206263621af72337761deab9b8f19671201867fb3bb64aa3c,r7,c465c83

What was not run or not judged
------------------------------

The block's own ``levels`` and ``faults`` have nothing to judge, and the kit
has no antenna rules. The SRAMs' timing and power rest on the typical-only
abstract. r5's lock check did not run, and r6's pair was not signed off.
The pair's drop and power are on its own grid with the blocks' power of this
run, as in release 1.1.
