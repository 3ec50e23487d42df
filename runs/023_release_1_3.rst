023: release 1.3, runs r8 and r9
=================================

Run r8 was ``make signoff RUN=r8 SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_CORES=6 MODEL_CHECK_JOBS=2`` from a clean checkout of fcf30d8. Both
block configurations gave SIGNOFF PASS (28 passed each) and wrote the rows of
``runs/signoff.csv``. Two of our steps failed. The Liberty model had lost
``scan_en``'s setup arcs, because the layout's cut of that setup also reached
the views; the cut now applies to synthesis and layout alone (82fa700,
01f2552), and the views of the same layout then passed the model check. The
pair's flat timing found the clock latency 2.2 ps away from the table of run
c1, so the table and the port bounds were measured again on r8's pair
(7a032e3).

Those changes reach the constraints that synthesis reads, so r8's checkout
was moved to them and the block built again: the netlist and every DEF came
out the same to the byte, but the GDS did not, since the merge wrote the time
into it. The pair's sign-off on that GDS then found no block run that had
judged it (``levels``), and without the block runs the pair's power counted
the blocks as nothing (2.1 mW). The merge now writes no timestamps (430d5db).
r8's block sign-offs were started again on the rebuilt GDS but stopped after
30 minutes to leave the machine to r9, whose layout is the same to the byte
(the netlist, the DEF and now the GDS), so r8 wrote no rows for the pair.

Run r9 is the release run, ``make signoff RUN=r9 SIGNOFF_ARGS=--release
THREADS=8 SIGNOFF_CORES=6 MODEL_CHECK_JOBS=2`` from a clean checkout of
430d5db. It rebuilt the block and the pair, ran both block configurations
with ``--release``, and ran all our steps. Its netlist, final DEF and GDS
equal r8's rebuilt ones to the byte (SHA-256 777f2d28, 9ced1f8c and 7681d658).
Both blocks gave SIGNOFF PASS with every recorded figure matched, and 18 of
18 of our steps passed: the views, the scan flush, four-state reset on the
netlist, the cell and SLVT check, the clock window, port fan-out, the Liberty
models at SS, TT and FF, the checks' own damaged inputs, the lockstep
comparison, and the pair's layout, pin and flat timing checks at both
periods. The pair's sign-offs need the pair's recorded figures, which r8
could not give, so r9's ``make`` was stopped as they began. On r9's build
both pair configurations then ran with ``--record`` (``mxu_pair`` SIGNOFF
PASS, 28 passed; ``mxu_pair_1200`` 27 passed, with its mutant run stopped as
the bench started, ``prlimit: failed to execute ... test=numbers.sh: Text
file busy``), their rows were committed (ccbf2c1, which changes only
``runs/signoff.csv`` and documents against 430d5db), and both ran again with
``--release`` on the same build at that commit. Both gave SIGNOFF PASS
with every recorded figure matched, so release 1.3 is signed off at both
grades. The pair's ``--release`` judgement therefore ran on the release run's
build but outside its ``make``, one commit later.

Verdict lines
-------------

::

    r9, block, 430d5db, --release:
    SIGNOFF PASS oise_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oise_mxu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    r9's own steps: 18 of 18 passed (build/signoff-steps/summary.txt)

    r9's build, pair, ccbf2c1, --record then --release:
    SIGNOFF PASS mxu_pair: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF FAIL mxu_pair_1200 (not signed off): 27 passed; failed: mutants
      (error run: the bench did not start: prlimit: failed to execute .../test=numbers.sh: Text file busy)
    SIGNOFF PASS mxu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS mxu_pair_1200: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

Release 1.3 against release 1.2
-------------------------------

Block figures of r8 (the sign-off command's, unless marked as ours). r9's
layout and figures are the same.

========================================  ==================  ==================  ==================
figure                                    1.3 at 938 ps       1.3 at 833 ps       1.2 (r7), 938 ps
========================================  ==================  ==================  ==================
setup, func, SS / TT / FF, ps             +136.8 / +226.7 /   +31.8 / +121.7 /    +31.9 / +221.4 /
                                          +262.0              +157.0              +266.1
setup, shift, SS, ps                      +5,662              +5,662              +5,654
hold, func, SS / TT / FF, ps              +20.0 / +12.6 /     the same            +24.0 / +13.4 /
                                          +6.8                                    +7.2
hold, shift, FF, ps                       +6.8                the same            +6.8
power on the workload at TT, mW           62.84               68.37               60.25
of it the SRAMs (estimate), mW            28.07               29.27               28.09
logic (goal 35.4 / 39.9 mW), mW           34.77               39.10               32.15
clock tree and gates, mW                  4.01                4.51                3.6
flops, mW                                 12.15               13.66               11.0
port buffers and delay cells, mW          3.30                3.72                3.7
datapath, mW                              15.26               17.16               14.0
synthesized cells                         43,522                                  38,963
routed cells                              51,276                                  47,460
cell area, um2 (goal 7,710)               7,641.9                                 7,009.2
delay cells (of them port buffers)        2,542 (1,622)                           2,839 (1,620)
scan / SRAM / crossing                    138 / 21 / 24                           102 / 64 / 25
band / other ports / register to reg.     1,482 / 684 / 193                       1,905 / 660 / 83
SLVT share (ours)                         13.3%                                   20.7%
static IR drop, block                     0.74% (5.2 mV)      0.83% (5.8 mV)      0.77% (5.4 mV)
clock insertion at SS, clk (ours)         278.0 to 308.8 ps                       280.1 to 317.1 ps
clock insertion at SS, axi_clk (ours)     302.2 to 314.7 ps                       295.6 to 308.9 ps
skew (sign-off)                           32.1 ps                                 38.1 ps
port registers to their mean (sign-off)   14.9 ps                                 15.9 ps
Liberty against extraction (ours)         2.03 ps at FF       the same            4.75 ps at TT
                                          (pt_in[826] setup)                      (rst_n setup)
========================================  ==================  ==================  ==================

SLVT by unit (scripts/cell_units.py on r8's netlist): MAC columns 4,736 of
12,336 cells, quantizer 610 of 17,163, rescaler 446 of 4,251, weight buffer
372, control 293, output ports 149, result port 129, the rest under 40 each.
Against release 1.2 the quantizer gave up 2,189 SLVT cells and the rescaler
611; the columns, whose first stage is still the block's worst at 833 ps,
hold 69% of all SLVT cells.

The Liberty error of release 1.2 (``rst_n`` setup, 4.75 ps at TT, where its
record gave the SS line of 4.53 ps) came from the port's delay cell standing
94 um from its pin, a wire that the model lumps. With the cell at its pin,
``rst_n`` is no longer among the five worst, and the worst port lies 2.03 ps
from extraction (1.59 ps at SS, 1.79 ps at TT).

Pair
----

From the pair's ``--release`` runs on r9's build:

=====================================  ==================  ==================  ==================
figure                                 1.3 at 938 ps       1.3 at 833 ps       1.2 (r7), 938 ps
=====================================  ==================  ==================  ==================
setup, func, SS / TT / FF, ps          +118.3 / +199.9 /   +13.3 / +94.9 /     +52.2 at SS
                                       +242.1              +137.1
hold, func, SS / TT / FF, ps           +37.3 / +25.0 /     the same            +12.9 at FF
                                       +13.8
power of the pair at TT, mW            127.8               139.1               122.6
static IR drop of the pair grid        0.81% (5.7 mV)      0.88% (6.2 mV)      0.78% (5.4 mV)
mutants, all / control                 29 of 30 / 19 of    the same            as 1.3
                                       20
=====================================  ==================  ==================  ==================

The pair's worst setup path at 833 ps is now an input, ``act_*_valid`` into
the register of ``act_ready``, where release 1.2's pair failed at -52.7 ps on
``act_*_ready`` at that period (record 021).

Flat timing of the pair (ours, r8's pair): between the blocks 1,311 endpoints
at both grades, with setup at SS of +282.0 ps at 833 ps and +387.0 ps at
938 ps, and hold of +174.7 ps at SS and +84.6 ps at FF. The whole pair timed flat has +7.3 ps of setup at
833 ps and +112.3 ps at 938 ps at SS, and -10.7 ps of hold at FF on
``rst_engine_n`` to ``core_reset_seen``, a ``clk`` to ``axi_clk`` crossing
inside each block with 40 ps of hold uncertainty. The same script on the
block alone gives -5.6 ps there, where the block's sign-off timing gives
+6.8 ps or more at every FF endpoint. Our check judges the paths between the
blocks, and those pass; the crossing was not mended and stands in the known
limits.

Five worst paths
----------------

From the sign-off command's timing reports of r8's block at each grade
(scripts/worst_paths.py). The hold paths and the shift mode are the same at
both grades.

At 833 ps (``oise_mxu_1200``)::

    Generated by scripts/worst_paths.py from /var/cache/oise-mxu/r9build/signoff/oise_mxu_1200/timing.
    
    mode   corner check  slack ns  startpoint                                      endpoint
    func   SS     setup    0.0318  u_ctrl.gen_pair[0].data[121]$_DFF_P_            gen_column[1].u_column.group_sum[3][12]$_DFF_P_
    func   SS     setup    0.0372  u_rescale.product_top[13]$_DFF_P_               u_rescale.rounding_up$_DFF_P_
    func   SS     setup    0.0375  u_weight_buf.rd_weights[53]$_DFF_P_             gen_column[0].u_column.group_sum[3][9]$_DFF_P_
    func   SS     setup    0.0377  gen_column[5].u_column.group_sum[3][0]$_DFF_P_  gen_column[5].u_column.dot[14]$_DFF_P_
    func   SS     setup    0.0398  gen_column[6].u_column.group_sum[0][0]$_DFF_P_  gen_column[6].u_column.dot[14]$_DFF_P_
    func   SS     hold     0.0200  u_chain.chain_out_data[115]$_DFF_P_             u_weight_buf.write_data[115]$_DFF_P_
    func   SS     hold     0.0203  u_chain.chain_out_data[121]$_DFF_P_             u_weight_buf.write_data[121]$_DFF_P_
    func   SS     hold     0.0210  u_chain.chain_out_data[142]$_DFF_P_             u_weight_buf.write_data[142]$_DFF_P_
    func   SS     hold     0.0211  u_chain.chain_out_data[130]$_DFF_P_             u_weight_buf.write_data[130]$_DFF_P_
    func   SS     hold     0.0213  u_chain.chain_out_data[113]$_DFF_P_             u_weight_buf.write_data[113]$_DFF_P_
    func   TT     setup    0.1217  act_valid                                       u_act_in.act_ready_port$_DFF_P_
    func   TT     setup    0.1392  res_ready                                       u_result_out.u_presented_gate.u_icg
    func   TT     setup    0.1458  res_ready                                       u_result_out.presented_valid$_DFF_P_
    func   TT     setup    0.1466  scan_in[15]                                     u_axi_regs.write_addr[7]$_DFF_P_
    func   TT     setup    0.1479  res_ready                                       u_result_out.res_valid_port$_DFF_P_
    func   TT     hold     0.0126  u_result_out.res_data_port[99]$_DFF_P_          u_result_out.res_data_port[120]$_DFF_P_
    func   TT     hold     0.0129  u_quant.r_significand[19]$_DFF_P_               u_quant.r_exponent[6]$_DFF_P_
    func   TT     hold     0.0130  u_result_out.res_data_port[119]$_DFF_P_         u_result_out.res_data_port[99]$_DFF_P_
    func   TT     hold     0.0130  u_result_out.res_data_port[19]$_DFF_P_          u_result_out.res_data_port[40]$_DFF_P_
    func   TT     hold     0.0133  u_result_out.res_data_port[87]$_DFF_P_          u_result_out.res_data_port[65]$_DFF_P_
    func   FF     setup    0.1570  act_valid                                       u_act_in.act_ready_port$_DFF_P_
    func   FF     setup    0.1809  scan_in[15]                                     u_axi_regs.write_addr[7]$_DFF_P_
    func   FF     setup    0.1856  res_ready                                       u_result_out.u_presented_gate.u_icg
    func   FF     setup    0.1901  act_valid                                       u_act_in.ready$_DFF_P_
    func   FF     setup    0.1934  res_ready                                       u_result_out.res_valid_port$_DFF_P_
    func   FF     hold     0.0068  u_result_out.res_data_port[99]$_DFF_P_          u_result_out.res_data_port[120]$_DFF_P_
    func   FF     hold     0.0072  u_result_out.res_data_port[87]$_DFF_P_          u_result_out.res_data_port[65]$_DFF_P_
    func   FF     hold     0.0074  u_chain.chain_out_data[223]$_DFF_P_             u_weight_buf.write_data[223]$_DFF_P_
    func   FF     hold     0.0074  u_quant.product_carry[14][21]$_DFF_P_           u_quant.product_sum[14][20]$_DFF_P_
    func   FF     hold     0.0074  u_result_out.res_data_port[119]$_DFF_P_         u_result_out.res_data_port[99]$_DFF_P_
    shift  SS     setup    5.6621  u_chain.chain_out_data[80]$_DFF_P_              chain_out_data[80]
    shift  SS     setup    5.6689  u_chain.chain_out_data[178]$_DFF_P_             chain_out_data[178]
    shift  SS     setup    5.6700  u_passthru.pt_out[781]$_DFF_P_                  pt_out[781]
    shift  SS     setup    5.6774  u_chain.chain_out_data[200]$_DFF_P_             chain_out_data[200]
    shift  SS     setup    5.6806  u_passthru.pt_out[762]$_DFF_P_                  pt_out[762]
    shift  SS     hold     0.0200  u_chain.chain_out_data[115]$_DFF_P_             u_weight_buf.write_data[115]$_DFF_P_
    shift  SS     hold     0.0203  u_chain.chain_out_data[121]$_DFF_P_             u_weight_buf.write_data[121]$_DFF_P_
    shift  SS     hold     0.0210  u_chain.chain_out_data[142]$_DFF_P_             u_weight_buf.write_data[142]$_DFF_P_
    shift  SS     hold     0.0211  u_chain.chain_out_data[130]$_DFF_P_             u_weight_buf.write_data[130]$_DFF_P_
    shift  SS     hold     0.0213  u_chain.chain_out_data[113]$_DFF_P_             u_weight_buf.write_data[113]$_DFF_P_
    shift  TT     setup    5.7579  u_chain.chain_out_data[80]$_DFF_P_              chain_out_data[80]
    shift  TT     setup    5.7587  act_valid                                       u_act_in.act_ready_port$_DFF_P_
    shift  TT     setup    5.7596  u_chain.chain_out_data[178]$_DFF_P_             chain_out_data[178]
    shift  TT     setup    5.7632  u_passthru.pt_out[781]$_DFF_P_                  pt_out[781]
    shift  TT     setup    5.7678  u_chain.chain_out_data[200]$_DFF_P_             chain_out_data[200]
    shift  TT     hold     0.0126  u_result_out.res_data_port[99]$_DFF_P_          u_result_out.res_data_port[120]$_DFF_P_
    shift  TT     hold     0.0129  u_quant.r_significand[19]$_DFF_P_               u_quant.r_exponent[6]$_DFF_P_
    shift  TT     hold     0.0130  u_result_out.res_data_port[119]$_DFF_P_         u_result_out.res_data_port[99]$_DFF_P_
    shift  TT     hold     0.0130  u_result_out.res_data_port[19]$_DFF_P_          u_result_out.res_data_port[40]$_DFF_P_
    shift  TT     hold     0.0133  u_result_out.res_data_port[87]$_DFF_P_          u_result_out.res_data_port[65]$_DFF_P_
    shift  FF     setup    5.7940  act_valid                                       u_act_in.act_ready_port$_DFF_P_
    shift  FF     setup    5.8111  u_chain.chain_out_data[178]$_DFF_P_             chain_out_data[178]
    shift  FF     setup    5.8127  u_chain.chain_out_data[80]$_DFF_P_              chain_out_data[80]
    shift  FF     setup    5.8135  u_chain.chain_out_data[200]$_DFF_P_             chain_out_data[200]
    shift  FF     setup    5.8172  spare_axi_slave_1_flop_2                        scan_out[15]
    shift  FF     hold     0.0068  pt_in[876]                                      u_passthru.pt_out[876]$_DFF_P_
    shift  FF     hold     0.0068  u_result_out.res_data_port[99]$_DFF_P_          u_result_out.res_data_port[120]$_DFF_P_
    shift  FF     hold     0.0072  u_result_out.res_data_port[87]$_DFF_P_          u_result_out.res_data_port[65]$_DFF_P_
    shift  FF     hold     0.0073  pt_in[140]                                      u_passthru.pt_out[140]$_DFF_P_
    shift  FF     hold     0.0074  u_result_out.res_data_port[119]$_DFF_P_         u_result_out.res_data_port[99]$_DFF_P_

The base grade's setup paths at 938 ps (``oise_mxu``); its hold and shift
lines equal those above::

    func   SS     setup    0.1368  u_ctrl.gen_pair[0].data[121]$_DFF_P_            gen_column[1].u_column.group_sum[3][12]$_DFF_P_
    func   SS     setup    0.1422  u_rescale.product_top[13]$_DFF_P_               u_rescale.rounding_up$_DFF_P_
    func   SS     setup    0.1425  u_weight_buf.rd_weights[53]$_DFF_P_             gen_column[0].u_column.group_sum[3][9]$_DFF_P_
    func   SS     setup    0.1427  gen_column[5].u_column.group_sum[3][0]$_DFF_P_  gen_column[5].u_column.dot[14]$_DFF_P_
    func   SS     setup    0.1448  gen_column[6].u_column.group_sum[0][0]$_DFF_P_  gen_column[6].u_column.dot[14]$_DFF_P_
    func   TT     setup    0.2267  act_valid                                       u_act_in.act_ready_port$_DFF_P_
    func   TT     setup    0.2442  res_ready                                       u_result_out.u_presented_gate.u_icg
    func   TT     setup    0.2508  res_ready                                       u_result_out.presented_valid$_DFF_P_
    func   TT     setup    0.2516  scan_in[15]                                     u_axi_regs.write_addr[7]$_DFF_P_
    func   TT     setup    0.2529  res_ready                                       u_result_out.res_valid_port$_DFF_P_
    func   FF     setup    0.2620  act_valid                                       u_act_in.act_ready_port$_DFF_P_
    func   FF     setup    0.2859  scan_in[15]                                     u_axi_regs.write_addr[7]$_DFF_P_
    func   FF     setup    0.2906  res_ready                                       u_result_out.u_presented_gate.u_icg
    func   FF     setup    0.2951  act_valid                                       u_act_in.ready$_DFF_P_
    func   FF     setup    0.2984  res_ready                                       u_result_out.res_valid_port$_DFF_P_

Not run or not checked
----------------------

- The pair at 833 ps was not timed flat with ``scan_en`` toggling; both
  sign-off modes hold it.
- Branch coverage is 98.047% (251 of 256) in r8 and r9, against 98.155% (266
  of 271) for release 1.2, so it misses release 1.2's figure. The five
  uncovered branches are the same simulation-only ones; the retimed RTL has
  15 branches fewer. Lines are at 100% (1,013 of 1,013), and mutants at 29 of
  30 (19 of 20 control), as in release 1.2. The block's survivors are the
  divider's ``busy`` and a stuck bit of the quantizer's stage 3 mask at a
  position that no input can reach.

The check lines of r9's four sign-off runs and its step summary are kept in
``runs/excerpts`` (r9_*.txt), copied from the runs' logs.
