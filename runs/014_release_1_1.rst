014: release 1.1, run r4
========================

Release run r4 is ``make signoff RUN=r4 SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_CORES=8 MODEL_CHECK_JOBS=3`` in a clean checkout of commit
``3c6443a``. It built the base with its spares, the metal-only change on the
base's final database and the pair of changed blocks, ran the sign-off
command with ``--release`` on all three, and ran our checks on both blocks.
The run took 104 minutes, of which 16 went to the two layouts and their
views. Its final DEFs and synthesized netlists are the same as those of run
c2 (records 012 and 013), which wrote the sign-off record that this commit
carries, so every figure below equals c2's.

Verdicts
--------

::

    == final passed
    == eco-final passed
    == signoff-block passed
    == signoff-eco passed
    == check-views passed
    == check-scan passed
    == check-reset-x-netlist passed
    == check-cells-final passed
    == check-clocks passed
    == selftest-checks passed
    == eco-check-views passed
    == eco-check-scan passed
    == eco-check-reset-x-netlist passed
    == eco-check-cells-final passed
    == eco-check-clocks passed
    == eco-selftest-scan passed
    == eco-selftest-reset-x passed
    == eco-check-port-fanout passed
    == eco-selftest-port-fanout passed
    == eco-check-models passed
    == eco-eco-layer-report passed
    == pair-final passed
    == pair-floorplan-fails passed
    == pair-flat-timing passed
    == signoff-pair passed
    25 passed, 0 failed

The base (sign-off command)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  slack        36 of 36 items passed, 1574 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oise_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The changed block::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 525 s
    PASS  slack        36 of 36 items passed, 633 s
    PASS  equiv        6 of 6 items passed, 925 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... synth_cells=39215 ... setup_slack_ns=0.031055 hold_slack_ns=0.004803 ...
    SIGNOFF PASS oise_mxu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The pair::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    figures: ... power_mw=144.65 period_ns=0.938 setup_slack_ns=0.060056 hold_slack_ns=0.014986 ...
    SIGNOFF PASS mxu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

Figures
-------

==========================================  ==================  ==================  ==================
figure (sign-off command unless marked)     base                changed block       pair
==========================================  ==================  ==================  ==================
setup slack, SS, func / shift               +31.1 / +5,609 ps   +31.1 / +5,609 ps   +60.1 ps (func)
hold slack, SS                              +22.2 ps            +22.2 ps
hold slack, FF, func / shift                +6.8 / +5.0 ps      +6.6 / +4.8 ps      +15.0 ps
clock skew, port registers to their mean    26.2 ps, 10.6 ps    26.2 ps, 10.7 ps
placed cells                                47,517              47,517              
cells added, removed, moved (goals)                             0, 0, 0
nets rerouted                                                   47
cell area                                   7,054 um2           7,054 um2           264 um2 of its own
power on the workload run, TT               71.3 mW             71.3 mW             144.7 mW
static IR drop                              0.87% (6.1 mV)      0.87% (6.1 mV)      0.92% (6.4 mV)
router violations, DRC                      0, pass             0, pass             0, pass
coverage, lines and branches                100%, 98.5%         100%, 98.5%
mutants caught, all and control             96.7%, 95.0%        96.7%, 95.0%
Liberty against extraction (ours)                               1.47 ps worst
==========================================  ==================  ==================  ==================

The hand-off views
------------------

``build/oise_mxu_eco/views/manifest.csv`` of r4. The LEF, the pin order and
the pin positions are byte for byte those of release 1.0 (record 010), since
the change kept the outline and every pin::

    file,bytes,sha256,run,commit
    oise_mxu.gds,102098918,a24b81bc158e2eb831d23369b5f272fad8744ac35e90e30c2cfb37c99f36a55d,r4,3c6443a
    oise_mxu.lef,481217,ec1ee5a83bd13f973622699e434cafa153b0ee22d78f8943de75de0270f21eaf,r4,3c6443a
    oise_mxu.v,5889834,6334441c36008c16f4658e258829b26326a47d3de7a6e4cf00249c260fec40ff,r4,3c6443a
    oise_mxu_ff.lib,8386385,c48c43ccc34a3c65ae98acd5eaded55292bf8b01a827bf72f938f815db3bfb3e,r4,3c6443a
    oise_mxu_ff.spef,82161022,1f0b0a8fdddd5c6de35fcde62ede8b230c748763ef01a3678c07f616663dc754,r4,3c6443a
    oise_mxu_func.sdc,1319316,3f02ba2a9528fc3f1b3cc3bf1c3427a0b8a2ed8194f5de697b81451dbc8e05ba,r4,3c6443a
    oise_mxu_shift.sdc,1322460,973fb7df6a84b0da9de6e37edfb340174f42af05b74de3e364d6fee065daa272,r4,3c6443a
    oise_mxu_ss.lib,8306414,8c03e5c9944eb515c1ec2f0cd4b04ebcc620fba7ccf9f68d2cdeea564681727a,r4,3c6443a
    oise_mxu_ss.spef,82161017,fcd68660c1fe2133b9d898f0f1527e24f7f57b15c29045930b418476b20285e3,r4,3c6443a
    oise_mxu_tt.lib,8488291,526a3f2e16598c319c6975c54dec7615abacb6f091630a29d40181e2e6d2e1f7,r4,3c6443a
    oise_mxu_tt.spef,82161009,b19698e8a57fa26353396db4d33cee1efd7561d23c266083c5e7c813e5349aea,r4,3c6443a
    pin_order.txt,1961,c45284f2dee5fabfb4144e027cb43b05946c3c13ffe9c534dbbda5213e16afbd,r4,3c6443a
    pin_positions.txt,92762,f437cb3b42c754b206263621af72337761deab9b8f19671201867fb3bb64aa3c,r4,3c6443a

Five worst paths of the changed block
-------------------------------------

From the sign-off command's timing reports of r4, setup and hold at each mode
and corner::

    Generated by scripts/worst_paths.py from build/signoff/oise_mxu_eco/timing.

    mode   corner check  slack ns  startpoint                                          endpoint
    func   SS     setup    0.0311  u_quant.lane_significand[15][1]$_DFF_P_             u_quant.product_top[15][14]$_DFF_P_
    func   SS     setup    0.0332  u_quant.lane_significand[15][1]$_DFF_P_             u_quant.product_top[15][13]$_DFF_P_
    func   SS     setup    0.0348  u_rescale.accumulator_significand[6]$_DFF_P_        u_rescale.product_top[5]$_DFF_P_
    func   SS     setup    0.0372  u_rescale.weight_significand[3]$_DFF_P_             u_rescale.scale_product_top[10]$_DFF_P_
    func   SS     setup    0.0382  u_rescale.weight_significand[3]$_DFF_P_             u_rescale.scale_product_top[22]$_DFF_P_
    func   SS     hold     0.0222  gen_column[1].u_column.group_first$_DFF_P_          gen_column[1].u_column.dot_first$_DFF_P_
    func   SS     hold     0.0239  u_quant.product_zero[6]$_DFF_P_                     u_quant.align_zero[6]$_DFF_P_
    func   SS     hold     0.0249  gen_column[7].u_column.dot_first$_DFF_P_            u_weight_buf.read_row[1]$_DFF_P_
    func   SS     hold     0.0265  u_weight_buf.gen_scale[1].scale_value[116]$_DFF_P_  u_ctrl.context_scales[116]$_DFF_P_
    func   SS     hold     0.0265  u_weight_buf.gen_scale[1].scale_value[48]$_DFF_P_   u_ctrl.context_scales[48]$_DFF_P_
    func   TT     setup    0.2177  res_ready                                           u_result_out.data_select[3]$_DFF_P_
    func   TT     setup    0.2180  scan_in[14]                                         u_passthru.pt_out[1]$_DFF_P_
    func   TT     setup    0.2262  u_ctrl.rst_port_n$_DFF_P_                           act_ready
    func   TT     setup    0.2299  u_result_out.data_select[0]$_DFF_P_                 res_data[30]
    func   TT     setup    0.2309  u_result_out.data_select[2]$_DFF_P_                 res_data[86]
    func   TT     hold     0.0130  u_quant.product_zero[6]$_DFF_P_                     u_quant.align_zero[6]$_DFF_P_
    func   TT     hold     0.0145  u_result_out.write_ptr[1]$_DFFE_PP_                 u_result_out.count[0]$_DFF_P_
    func   TT     hold     0.0147  gen_column[1].u_column.group_first$_DFF_P_          gen_column[1].u_column.dot_first$_DFF_P_
    func   TT     hold     0.0148  gen_column[7].u_column.dot_first$_DFF_P_            u_weight_buf.read_row[1]$_DFF_P_
    func   TT     hold     0.0148  u_quant.product_saturate[12]$_DFF_P_                u_quant.product_exponent[12][3]$_DFF_P_
    func   FF     setup    0.2701  scan_in[14]                                         u_passthru.pt_out[1]$_DFF_P_
    func   FF     setup    0.2715  res_ready                                           u_result_out.data_select[3]$_DFF_P_
    func   FF     setup    0.2719  u_result_out.data_select[2]$_DFF_P_                 res_data[86]
    func   FF     setup    0.2723  u_result_out.data_select[2]$_DFF_P_                 res_data[92]
    func   FF     setup    0.2726  u_ctrl.rst_port_n$_DFF_P_                           act_ready
    func   FF     hold     0.0066  pt_in[130]                                          u_passthru.pt_out[130]$_DFF_P_
    func   FF     hold     0.0067  chain_in_data[190]                                  u_chain.chain_out_data[190]$_DFF_P_
    func   FF     hold     0.0067  pt_in[147]                                          u_passthru.pt_out[147]$_DFF_P_
    func   FF     hold     0.0068  pt_in[972]                                          u_passthru.pt_out[972]$_DFF_P_
    func   FF     hold     0.0070  pt_in[1020]                                         u_passthru.pt_out[1020]$_DFF_P_
    shift  SS     setup    5.6092  u_chain.chain_out_data[191]$_DFF_P_                 chain_out_data[191]
    shift  SS     setup    5.6117  u_chain.chain_out_data[195]$_DFF_P_                 chain_out_data[195]
    shift  SS     setup    5.6126  u_chain.chain_out_data[173]$_DFF_P_                 chain_out_data[173]
    shift  SS     setup    5.6157  u_chain.chain_out_data[136]$_DFF_P_                 chain_out_data[136]
    shift  SS     setup    5.6197  u_chain.chain_out_data[156]$_DFF_P_                 chain_out_data[156]
    shift  SS     hold     0.0222  gen_column[1].u_column.group_first$_DFF_P_          gen_column[1].u_column.dot_first$_DFF_P_
    shift  SS     hold     0.0239  u_quant.product_zero[6]$_DFF_P_                     u_quant.align_zero[6]$_DFF_P_
    shift  SS     hold     0.0249  gen_column[7].u_column.dot_first$_DFF_P_            u_weight_buf.read_row[1]$_DFF_P_
    shift  SS     hold     0.0265  u_weight_buf.gen_scale[1].scale_value[116]$_DFF_P_  u_ctrl.context_scales[116]$_DFF_P_
    shift  SS     hold     0.0265  u_weight_buf.gen_scale[1].scale_value[48]$_DFF_P_   u_ctrl.context_scales[48]$_DFF_P_
    shift  TT     setup    5.7239  u_chain.chain_out_data[191]$_DFF_P_                 chain_out_data[191]
    shift  TT     setup    5.7245  u_chain.chain_out_data[173]$_DFF_P_                 chain_out_data[173]
    shift  TT     setup    5.7251  u_chain.chain_out_data[195]$_DFF_P_                 chain_out_data[195]
    shift  TT     setup    5.7257  u_chain.chain_out_data[136]$_DFF_P_                 chain_out_data[136]
    shift  TT     setup    5.7284  u_chain.chain_out_data[226]$_DFF_P_                 chain_out_data[226]
    shift  TT     hold     0.0130  u_quant.product_zero[6]$_DFF_P_                     u_quant.align_zero[6]$_DFF_P_
    shift  TT     hold     0.0145  chain_in_valid                                      u_chain.wr_valid$_SDFF_PP0_
    shift  TT     hold     0.0145  u_result_out.write_ptr[1]$_DFFE_PP_                 u_result_out.count[0]$_DFF_P_
    shift  TT     hold     0.0147  gen_column[1].u_column.group_first$_DFF_P_          gen_column[1].u_column.dot_first$_DFF_P_
    shift  TT     hold     0.0148  u_quant.product_saturate[12]$_DFF_P_                u_quant.product_exponent[12][3]$_DFF_P_
    shift  FF     setup    5.7901  u_chain.chain_out_data[136]$_DFF_P_                 chain_out_data[136]
    shift  FF     setup    5.7902  u_chain.chain_out_data[173]$_DFF_P_                 chain_out_data[173]
    shift  FF     setup    5.7907  u_chain.chain_out_data[195]$_DFF_P_                 chain_out_data[195]
    shift  FF     setup    5.7911  u_chain.chain_out_data[191]$_DFF_P_                 chain_out_data[191]
    shift  FF     setup    5.7913  u_chain.chain_out_data[226]$_DFF_P_                 chain_out_data[226]
    shift  FF     hold     0.0048  pt_in[1020]                                         u_passthru.pt_out[1020]$_DFF_P_
    shift  FF     hold     0.0050  chain_in_data[202]                                  u_chain.chain_out_data[202]$_DFF_P_
    shift  FF     hold     0.0050  pt_in[147]                                          u_passthru.pt_out[147]$_DFF_P_
    shift  FF     hold     0.0053  pt_in[130]                                          u_passthru.pt_out[130]$_DFF_P_
    shift  FF     hold     0.0053  pt_in[56]                                           u_passthru.pt_out[56]$_DFF_P_
