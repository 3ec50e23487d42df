010: release 1.0, runs r2 and r3
================================

Release run r2 was ``make signoff RUN=r2 SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_CORES=8 MODEL_CHECK_JOBS=3`` in a clean checkout of commit
``838521f``. The block signed off with ``--release``, every one of our checks
passed, and the pair passed every check but its record::

    FAIL  record       13 of 14 items passed, 0 s
            fail setup_slack_ns: 0.018534, recorded as 0.066652 (within 0.0188)
    SIGNOFF FAIL mxu_pair (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, goals, faults

The pair's row had been recorded on run b, whose blocks came from run a. The
block of r2 is that of run c, whose scan port buffers stand at their pins, and
its placement differs throughout. Its ``act_ready`` path is about 42 ps slower
at SS (the model check's tables: -206.6 ps against -164.1 ps), still inside
the block's own budget. In the pair that output passes the pair's port buffer
and is timed against the pair's budget, so the pair's worst setup slack fell
from +66.7 ps to +18.5 ps, more than the record's 2% of the period. The
pair's slack figures were recorded again on the r2 build (``signoff run
signoff/mxu_pair.toml --only slack --record``) and committed as ``271ec21``,
which changes nothing else.

Release run r3 is the same command with ``RUN=r3`` in a clean checkout of
``271ec21``. A tag ``v1.0`` was set on it where it was made, but the landed
history carries no tags, so the release is named by its commit. Its block and pair layouts came out
identical to those of r2 (the same final DEFs), since every stage ran with a
pinned thread count. The run took 70 minutes.

Verdicts
--------

::

    == final passed
    == signoff-block passed
    == check-views passed
    == check-scan passed
    == check-reset-x-netlist passed
    == check-cells-final passed
    == check-clocks passed
    == selftest-checks passed
    == check-models passed
    == pair-final passed
    == pair-floorplan-fails passed
    == pair-flat-timing passed
    == signoff-pair passed
    13 passed, 0 failed

The block (sign-off command)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oise_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pair (sign-off command)::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS mxu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

Figures
-------

=========================================  ===================  ===================
figure (sign-off command unless marked)    block                pair
=========================================  ===================  ===================
setup slack, SS, func / shift              +36.2 / +5,606 ps    +18.5 / +5,514 ps
hold slack, SS, func and shift             +24.4 ps             +40.8 ps
hold slack, TT, func                       +15.2 ps             +26.7 ps
hold slack, FF, func / shift               +4.5 / +3.0 ps       +15.3 / +15.0 ps
clock skew, port registers to their mean   23.0 ps, 12.2 ps
placed cells                               46,446               3,616 of its own
delay cells, of them port buffers (flow)   2,661, 1,620
cell area                                  6,953 um2
SLVT share (our cell check)                15.0%
power on the workload run, TT              71.2 mW              144.5 mW
of it the seven SRAMs                      38.9 mW
static IR drop                             0.71% (4.9 mV)       0.92% (6.4 mV)
router violations, DRC                     0, pass              0, pass
coverage, lines and branches               100%, 98.5%
mutants caught, all and control            96.7%, 95.0%
Liberty against extraction (ours)          2.46 ps worst
=========================================  ===================  ===================

The block's worst hold at FF is on the pass-through inputs with their
minimum input delay of zero (``pt_in[120]``). In the pair and the column those
inputs come from the neighbour over an abutted wire, and the pair's flat
timing reads +84.1 ps of hold there at FF. Sign-off reads the input ports
about 4 ps lower than the layout flow, because it takes another reference
register for the budgets (record 007).

Our checks on r3: the views check (41 items, manifest of run r3 at
``271ec21``), the scan flush through all 16 chains (1,436 outputs compared,
7,206 flops probed), four-state reset on the routed netlist, the cell check,
the clock check, the self-tests of our checks, the model check at SS, TT and
FF (worst 2.46 ps, ``act_valid`` hold at TT), the pair's floorplan stop on an
M6 pin, and the pair's flat timing.

The hand-off views
------------------

``build/oise_mxu/views/manifest.csv`` of r3. Every file equals that of r2 but
the GDS, whose 1,104 differing bytes are all in the time stamps of the library
and cell records::

    file,bytes,sha256,run,commit
    oise_mxu.gds,102024692,ca07aabb479d2cdc670c116ef694dee0f7a9990030d1377828045fe11a36899c,r3,271ec21
    oise_mxu.lef,481217,ec1ee5a83bd13f973622699e434cafa153b0ee22d78f8943de75de0270f21eaf,r3,271ec21
    oise_mxu.v,5785292,e058fd6d217ac85c4f65efa37ac743626e29f9c7dd652b35432f3e39cc2e27ee,r3,271ec21
    oise_mxu_ff.lib,8378792,a5ffb0d163d02403c3d414110599a2f9dae48eb6be8fa14567981d21d0dc84f7,r3,271ec21
    oise_mxu_ff.spef,82234062,4c8adc5b1abbc63fe6595d47ff0669194a658a83c79eccc692a82f6afb1fd568,r3,271ec21
    oise_mxu_func.sdc,1319514,e1fc14522c3537a8204261d65382c27c6940c1c4e64cea7b54e932f155364f04,r3,271ec21
    oise_mxu_shift.sdc,1322658,76404b45c5f708d565f3394161d2f4a093794bad05460fe00c30440ca0125bdc,r3,271ec21
    oise_mxu_ss.lib,8330563,8f98bb45e558f35ac6fcb080ab3059df208057da4f572ee8bedcda7fcd3b8c11,r3,271ec21
    oise_mxu_ss.spef,82234059,1e1f002f4481a0c79b7a02730c6833d0444724327833cb726cad3f33e21d355e,r3,271ec21
    oise_mxu_tt.lib,8473924,817b3bc92b4c28c339fc11e10cba8ac1b5c6d86ae01b5b7d000754284e983cc1,r3,271ec21
    oise_mxu_tt.spef,82234071,f0684afd28ddf4435d7cce53b18b2664b966ceb53a1b51e2ea64b2d8c429972a,r3,271ec21
    pin_order.txt,1961,c45284f2dee5fabfb4144e027cb43b05946c3c13ffe9c534dbbda5213e16afbd,r3,271ec21
    pin_positions.txt,92762,f437cb3b42c754b206263621af72337761deab9b8f19671201867fb3bb64aa3c,r3,271ec21

Five worst paths of the block
-----------------------------

From the sign-off command's timing reports of r3, setup and hold at each mode
and corner::

    Generated by scripts/worst_paths.py from build/signoff/oise_mxu/timing.

    mode   corner check  slack ns  startpoint                                endpoint
    func   SS     setup    0.0362  u_quant.lane_significand[14][2]$_DFF_P_   u_quant.product_top[14][22]$_DFF_P_
    func   SS     setup    0.0382  u_quant.lane_significand[9][2]$_DFF_P_    u_quant.product_top[9][13]$_DFF_P_
    func   SS     setup    0.0385  u_weight_buf.rd_weights[213]$_DFF_P_      gen_column[3].u_column.group_sum[0][12]$_DFF_P_
    func   SS     setup    0.0391  u_quant.lane_significand[2][2]$_DFF_P_    u_quant.product_top[2][22]$_DFF_P_
    func   SS     setup    0.0400  gen_column[5].u_column.dot_first$_DFF_P_  gen_column[5].u_column.sum[22]$_DFF_P_
    func   SS     hold     0.0244  scan_in[14]                               gen_column[6].u_column.dot_first$_DFF_P_
    func   SS     hold     0.0267  u_quant.lane_significand[1][3]$_DFF_P_    u_quant.lane_significand[1][6]$_DFF_P_
    func   SS     hold     0.0271  u_quant.lane_significand[1][2]$_DFF_P_    u_quant.lane_significand[1][7]$_DFF_P_
    func   SS     hold     0.0272  u_recip.remainder[0]$_DFFE_PP_            u_recip.exponent_base[2]$_DFFE_PP_
    func   SS     hold     0.0273  u_act_in.setting_beats[4]$_DFF_P_         u_act_in.setting_beats[0]$_DFF_P_
    func   TT     setup    0.2017  u_ctrl.rst_port_n$_DFF_P_                 act_ready
    func   TT     setup    0.2261  res_ready                                 u_result_out.data_select[3]$_DFF_P_
    func   TT     setup    0.2333  u_result_out.data_select[3]$_DFF_P_       res_data[124]
    func   TT     setup    0.2410  res_ready                                 u_result_out.out_select$_DFF_P_
    func   TT     setup    0.2411  res_ready                                 u_result_out.data_select[1]$_DFF_P_
    func   TT     hold     0.0152  pt_in[658]                                u_passthru.pt_out[658]$_DFF_P_
    func   TT     hold     0.0152  pt_in[668]                                u_passthru.pt_out[668]$_DFF_P_
    func   TT     hold     0.0152  u_ctrl.pair_valid[2]$_DFF_P_              u_ctrl.pair_pass[2]$_DFF_P_
    func   TT     hold     0.0152  u_passthru.pt_out[706]$_DFF_P_            u_passthru.pt_out[698]$_DFF_P_
    func   TT     hold     0.0154  u_quant.product_top[12][10]$_DFF_P_       u_quant.product_top[12][9]$_DFF_P_
    func   FF     setup    0.2553  u_ctrl.rst_port_n$_DFF_P_                 act_ready
    func   FF     setup    0.2774  res_ready                                 u_result_out.data_select[3]$_DFF_P_
    func   FF     setup    0.2783  u_result_out.data_select[3]$_DFF_P_       res_data[124]
    func   FF     setup    0.2797  u_result_out.data_select[2]$_DFF_P_       res_data[86]
    func   FF     setup    0.2801  u_result_out.data_select[2]$_DFF_P_       res_data[92]
    func   FF     hold     0.0045  pt_in[120]                                u_passthru.pt_out[120]$_DFF_P_
    func   FF     hold     0.0050  pt_in[125]                                u_passthru.pt_out[125]$_DFF_P_
    func   FF     hold     0.0055  pt_in[126]                                u_passthru.pt_out[126]$_DFF_P_
    func   FF     hold     0.0058  pt_in[130]                                u_passthru.pt_out[130]$_DFF_P_
    func   FF     hold     0.0059  pt_in[19]                                 u_passthru.pt_out[19]$_DFF_P_
    shift  SS     setup    5.6063  u_chain.chain_out_data[156]$_DFF_P_       chain_out_data[156]
    shift  SS     setup    5.6068  u_quant.product_top[14][18]$_DFF_P_       scan_out[9]
    shift  SS     setup    5.6168  u_chain.chain_out_data[191]$_DFF_P_       chain_out_data[191]
    shift  SS     setup    5.6181  u_chain.chain_out_data[175]$_DFF_P_       chain_out_data[175]
    shift  SS     setup    5.6208  u_chain.chain_out_data[169]$_DFF_P_       chain_out_data[169]
    shift  SS     hold     0.0244  scan_in[14]                               gen_column[6].u_column.dot_first$_DFF_P_
    shift  SS     hold     0.0267  u_quant.lane_significand[1][3]$_DFF_P_    u_quant.lane_significand[1][6]$_DFF_P_
    shift  SS     hold     0.0271  u_quant.lane_significand[1][2]$_DFF_P_    u_quant.lane_significand[1][7]$_DFF_P_
    shift  SS     hold     0.0272  u_recip.remainder[0]$_DFFE_PP_            u_recip.exponent_base[2]$_DFFE_PP_
    shift  SS     hold     0.0273  u_act_in.setting_beats[4]$_DFF_P_         u_act_in.setting_beats[0]$_DFF_P_
    shift  TT     setup    5.7149  u_quant.product_top[14][18]$_DFF_P_       scan_out[9]
    shift  TT     setup    5.7219  u_chain.chain_out_data[156]$_DFF_P_       chain_out_data[156]
    shift  TT     setup    5.7274  u_chain.chain_out_data[191]$_DFF_P_       chain_out_data[191]
    shift  TT     setup    5.7281  u_chain.chain_out_data[175]$_DFF_P_       chain_out_data[175]
    shift  TT     setup    5.7298  u_chain.chain_out_data[167]$_DFF_P_       chain_out_data[167]
    shift  TT     hold     0.0140  pt_in[668]                                u_passthru.pt_out[668]$_DFF_P_
    shift  TT     hold     0.0141  pt_in[658]                                u_passthru.pt_out[658]$_DFF_P_
    shift  TT     hold     0.0148  chain_in_data[94]                         u_chain.chain_out_data[94]$_DFF_P_
    shift  TT     hold     0.0149  pt_in[631]                                u_passthru.pt_out[631]$_DFF_P_
    shift  TT     hold     0.0151  pt_in[786]                                u_passthru.pt_out[786]$_DFF_P_
    shift  FF     setup    5.7741  u_quant.product_top[14][18]$_DFF_P_       scan_out[9]
    shift  FF     setup    5.7871  u_chain.chain_out_data[156]$_DFF_P_       chain_out_data[156]
    shift  FF     setup    5.7873  u_ctrl.rst_port_n$_DFF_P_                 act_ready
    shift  FF     setup    5.7891  u_weight_buf.rd_weights[240]$_DFF_P_      scan_out[13]
    shift  FF     setup    5.7918  chain_in_hop[2]                           u_chain.wr_valid$_SDFF_PP0_
    shift  FF     hold     0.0030  pt_in[120]                                u_passthru.pt_out[120]$_DFF_P_
    shift  FF     hold     0.0033  pt_in[125]                                u_passthru.pt_out[125]$_DFF_P_
    shift  FF     hold     0.0039  pt_in[126]                                u_passthru.pt_out[126]$_DFF_P_
    shift  FF     hold     0.0040  pt_in[124]                                u_passthru.pt_out[124]$_DFF_P_
    shift  FF     hold     0.0042  pt_in[130]                                u_passthru.pt_out[130]$_DFF_P_

Five worst paths of the pair
----------------------------

::

    Generated by scripts/worst_paths.py from build/signoff/mxu_pair/timing.

    mode   corner check  slack ns  startpoint           endpoint
    func   SS     setup    0.0185  u_south              act_south_ready
    func   SS     setup    0.0188  u_north              act_north_ready
    func   SS     setup    0.0762  u_south              res_south_data[124]
    func   SS     setup    0.0766  u_north              res_north_data[124]
    func   SS     setup    0.0822  u_south              res_south_valid
    func   SS     hold     0.0408  scan_south_in[14]    u_south
    func   SS     hold     0.0412  scan_north_in[14]    u_north
    func   SS     hold     0.0454  axi_south_araddr[3]  u_south
    func   SS     hold     0.0462  axi_south_araddr[5]  u_south
    func   SS     hold     0.0463  axi_north_araddr[3]  u_north
    func   TT     setup    0.1419  u_south              act_south_ready
    func   TT     setup    0.1422  u_north              act_north_ready
    func   TT     setup    0.1779  u_south              res_south_data[124]
    func   TT     setup    0.1783  u_north              res_north_data[124]
    func   TT     setup    0.1872  u_south              res_south_data[86]
    func   TT     hold     0.0267  axi_south_araddr[3]  u_south
    func   TT     hold     0.0268  scan_south_in[15]    u_south
    func   TT     hold     0.0273  axi_south_araddr[5]  u_south
    func   TT     hold     0.0276  axi_north_araddr[3]  u_north
    func   TT     hold     0.0277  axi_south_araddr[4]  u_south
    func   FF     setup    0.2079  u_south              act_south_ready
    func   FF     setup    0.2082  u_north              act_north_ready
    func   FF     setup    0.2354  u_south              res_south_data[124]
    func   FF     setup    0.2357  u_north              res_north_data[124]
    func   FF     setup    0.2371  u_south              res_south_data[86]
    func   FF     hold     0.0153  pt_in[261]           u_north
    func   FF     hold     0.0154  pt_in[120]           u_north
    func   FF     hold     0.0154  pt_in[125]           u_north
    func   FF     hold     0.0154  pt_in[632]           u_north
    func   FF     hold     0.0156  pt_in[876]           u_north
    shift  SS     setup    5.5140  u_south              chain_out_data[156]
    shift  SS     setup    5.5239  u_south              chain_out_data[183]
    shift  SS     setup    5.5293  u_south              chain_out_data[192]
    shift  SS     setup    5.5297  u_south              chain_out_data[254]
    shift  SS     setup    5.5301  u_south              chain_out_data[175]
    shift  SS     hold     0.0408  scan_south_in[14]    u_south
    shift  SS     hold     0.0412  scan_north_in[14]    u_north
    shift  SS     hold     0.0449  axi_south_araddr[3]  u_south
    shift  SS     hold     0.0456  axi_south_araddr[5]  u_south
    shift  SS     hold     0.0457  axi_north_araddr[3]  u_north
    shift  TT     setup    5.6560  u_south              chain_out_data[156]
    shift  TT     setup    5.6604  u_south              scan_south_out[9]
    shift  TT     setup    5.6607  u_north              scan_north_out[9]
    shift  TT     setup    5.6626  u_south              chain_out_data[192]
    shift  TT     setup    5.6647  u_south              chain_out_data[254]
    shift  TT     hold     0.0267  axi_south_araddr[3]  u_south
    shift  TT     hold     0.0268  scan_south_in[15]    u_south
    shift  TT     hold     0.0273  axi_south_araddr[5]  u_south
    shift  TT     hold     0.0275  axi_north_araddr[3]  u_north
    shift  TT     hold     0.0276  axi_south_araddr[4]  u_south
    shift  FF     setup    5.7328  u_south              scan_south_out[9]
    shift  FF     setup    5.7331  u_north              scan_north_out[9]
    shift  FF     setup    5.7353  u_south              chain_out_data[156]
    shift  FF     setup    5.7399  u_south              act_south_ready
    shift  FF     setup    5.7402  u_north              act_north_ready
    shift  FF     hold     0.0150  pt_in[261]           u_north
    shift  FF     hold     0.0151  pt_in[120]           u_north
    shift  FF     hold     0.0151  pt_in[125]           u_north
    shift  FF     hold     0.0154  pt_in[632]           u_north
    shift  FF     hold     0.0156  pt_in[126]           u_north

Not run: the sign-off command's fault list is empty at both levels, so no
fault was planted.
