026: release 1.4, runs r10 and r11
==================================

Release 1.4 adds the compact derivative (Oise-MXU specification, section
Release 1.4). Every configuration's figures were recorded before the release
run: release 1.3's four by runs r8 and r9 (record 023), the derivative's block
by run k1 and its pair by run kp1 (record 025).

Run r10 was ``make signoff RUN=r10 SIGNOFF_ARGS=--release THREADS=8
MODEL_CHECK_JOBS=2`` from a clean checkout of e97d3e5. In its step
``selftest-checks`` the damaged copy of the ``close_buf`` proof failed, as it
must, and the prover then stayed up with no child process and no output for
61 minutes, until it was stopped by hand; the step then read the expected
failure and passed. Since 277a5ee each prover call of that proof has 20
minutes and fails when it runs out; the self-test accepts that failure only
where the log holds the prover's failed verdict. r10 did not finish: its machine was shut down during its last two
sign-off runs (``mxu_pair`` and ``mxu_pair_1200``), and its build and logs
went with it. None of its figures are used here.

Run r11 is the release run: ``make signoff RUN=r11 SIGNOFF_ARGS=--release
THREADS=8 MODEL_CHECK_JOBS=2`` from a clean checkout of 277a5ee, which holds
the RTL, constraints, layout scripts and configurations of e97d3e5 and adds
documents and the prover's time limit. One ``make`` built both outlines' blocks
and pairs from the RTL to GDS and the hand-off views, ran the sign-off command
with ``--release`` on all six configurations and ran all our steps.
It ran from 13:13 to 15:32 (2 hours 19 minutes) and ended with ``38 passed,
0 failed``: all six configurations gave SIGNOFF PASS with ``--release``, with
every recorded figure matched (``record``: 18 of 18 items for each block,
14 of 14 for each pair), and all our steps passed on both outlines.

Verdict lines
-------------

::

    r11, 277a5ee, --release:
    SIGNOFF PASS oise_mxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oise_mxu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS mxu_pair_1200: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS oise_mxu_compact_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_pair_compact_1200: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    r11's own steps: 38 passed, 0 failed (build/signoff-steps/summary.txt)

Release 1.3's layout
--------------------

r11 rebuilt release 1.3's outline from the same RTL and settings. Its files
against r9's, and the derivative's against k1's and kp1's, by the first 12
digits of SHA-256 (r9's, k1's and kp1's read off their builds before the
machine that held them was replaced, r9's netlist, final DEF and GDS also
in record 023). Every file is the same to the byte, so release 1.3's
layout did not change in release 1.4, and the release run rebuilt the
derivative that k1 and kp1 recorded. Both pairs share one netlist.

============================  ==============  ==============
release 1.3's outline         r9              r11
============================  ==============  ==============
netlist from synthesis        777f2d28b53e    the same
floorplan DEF                 c1e50507c486    the same
placed DEF                    18a7d65b3ff5    the same
DEF after the tree            6d20572241eb    the same
DEF at global route           b00973b9d21b    the same
final DEF                     9ced1f8c03be    the same
GDS                           7681d6584401    the same
hand-off netlist              5deb3f5e7eb2    the same
LEF                           ec1ee5a83bd1    the same
Liberty SS / TT / FF          845c8b08bc85,   the same
                              fa0c905e5b3d,
                              7ed8590a39a4
SPEF at SS                    4dad43eaab0a    the same
pair netlist                  9885db622c7a    the same
pair final DEF                b92ab31d959e    the same
pair GDS                      e93ddaac8ba4    the same
============================  ==============  ==============

============================  ==============  ==============
the derivative                k1 and kp1      r11
============================  ==============  ==============
floorplan DEF                 5852e5e97202    the same
placed DEF                    cff2eef5ffdd    the same
DEF after the tree            500e7668b823    the same
DEF at global route           bdae2643cf82    the same
final DEF                     c1c04a372e44    the same
GDS                           4bcc1c805329    the same
hand-off netlist              d148c31ee51e    the same
LEF                           efa8a2618640    the same
Liberty SS / TT / FF          0f64c5472aa1,   the same
                              e6df46c9e807,
                              13b6ed671b51
SPEF at SS                    d7deb1afd578    the same
pair final DEF                940ef80ee602    the same
pair GDS                      6546dda47436    the same
============================  ==============  ==============

Release 1.4 against release 1.3
-------------------------------

The derivative of r11 against release 1.3 of r9, both at 833 ps. Figures are
the sign-off command's unless marked as ours; the delay cells, power classes
and densities come from the power breakdown and the flow's own reports
(``make power-breakdown``, record 025), and the cell density over the rows
from the table in the specification, section Release 1.4. r11's figures of
release 1.3's outline equal r9's in every line, and the derivative's equal
k1's (record 025).


==========================================  ===================  ===================
figure                                      r11, derivative      r9, release 1.3
==========================================  ===================  ===================
die, um                                     203.904 x 127.44     231.552 x 144.72
die area, um2                               25,985.5             33,510.2
starting utilization, cells and SRAMs       70.5%                54.5%
cell density over the rows, start / final   54.4% / 60.5%        34.0% / 37.9%
synthesized / routed cells                  43,522 / 51,435      43,522 / 51,276
cell area, um2 (goal 7,710)                 7,644.1              7,641.9
delay cells (of them port buffers)          2,524 (1,618)        2,542 (1,622)
scan / SRAM / crossing                      135 / 28 / 24        138 / 21 / 24
band / other ports / register to reg.       1,428 / 639 / 270    1,482 / 684 / 193
SLVT share (ours)                           9.9%                 13.3%
wire length, um                             595,792              624,474
setup, func, SS / TT / FF, ps               +22.2 / +123.8 /     +31.8 / +121.7 /
                                            +162.4               +157.0
setup, shift, SS, ps                        +5,671               +5,662
hold, func, SS / TT / FF, ps                +24.2 / +13.0 /      +20.0 / +12.6 /
                                            +6.9                 +6.8
hold, shift, FF, ps                         +5.2                 +6.8
power on the workload at TT, mW             68.75                68.37
of it the SRAMs (estimate), mW              29.33                29.27
logic (goal 39.9 mW), mW                    39.42                39.10
clock tree and gates, mW                    4.50                 4.51
flops, mW                                   14.03                13.66
port buffers and delay cells, mW            3.98                 3.72
datapath, mW                                16.87                17.16
static IR drop, block                       0.82% (5.7 mV, VSS)  0.83% (5.8 mV)
clock insertion at SS, clk (ours)           274.4 to 310.8 ps    278.0 to 308.8 ps
clock insertion at SS, axi_clk (ours)       302.3 to 305.8 ps    302.2 to 314.7 ps
skew (sign-off)                             37.6 ps              32.1 ps
port registers to their mean (sign-off)     21.4 ps              14.9 ps
Liberty against extraction (ours)           1.23 ps at TT        2.03 ps at FF
                                            (act_valid setup)    (pt_in[826] setup)
==========================================  ===================  ===================

Pairs
-----

From r11's pair sign-offs, and our flat timing of each pair (``make
pair-flat-timing-grades``), which judges every endpoint, 37,716 in ``func``.
Between the blocks it gives setup at SS and hold at FF on the 1,311
endpoints of the chain paths:

==========================================  ===================  ===================  ===================
figure                                      compact, 833 ps      1.3, 833 ps          1.3, 938 ps
==========================================  ===================  ===================  ===================
die, um                                     221.184 x 272.16     248.832 x 306.72     248.832 x 306.72
sign-off setup / hold, ps                   +4.5 / +14.8         +13.3 / +13.7        +118.3 / +13.7
power of the pair at TT, mW                 139.6                139.1                127.8
static IR drop of the pair grid             0.89% (6.2 mV)       0.88% (6.2 mV)       0.81% (5.7 mV)
flat, whole pair: setup SS / hold FF, ps    +5.3 / +3.6          +13.5 / +7.1         +118.5 / +7.1
flat, between the blocks: SS / FF, ps       +306.7 / +82.7       +282.0 / +84.6       +387.0 / +84.6
mutants, all / control                      29 of 30 / 19 of 20  the same             the same
==========================================  ===================  ===================  ===================

The compact pair's worst flat hold is the reset crossing into ``u_south``'s
``core_reset_seen`` at FF, beyond its 40 ps of uncertainty (record 025).

Five worst paths of the derivative
----------------------------------

From the sign-off command's timing reports of r11's ``oise_mxu_compact_1200``
(scripts/worst_paths.py). The worst setup path at SS runs from a weight
register of the weight buffer into the group sum of column 6; release 1.3's
worst at 833 ps ran into the group sum of column 1 (record 023). At TT and FF
the worst setup starts at an input port, as in release 1.3::

    Generated by scripts/worst_paths.py from build/signoff/oise_mxu_compact_1200/timing.

    mode   corner check  slack ns  startpoint                                endpoint
    func   SS     setup    0.0222  u_weight_buf.rd_weights[421]$_DFF_P_      gen_column[6].u_column.group_sum[2][9]$_DFF_P_
    func   SS     setup    0.0267  u_weight_buf.rd_weights[421]$_DFF_P_      gen_column[6].u_column.group_sum[2][10]$_DFF_P_
    func   SS     setup    0.0275  gen_column[5].u_column.dot[0]$_DFF_P_     gen_column[5].u_column.sum[23]$_DFF_P_
    func   SS     setup    0.0278  gen_column[5].u_column.dot[0]$_DFF_P_     gen_column[5].u_column.accumulator[23]$_DFF_P_
    func   SS     setup    0.0278  u_weight_buf.rd_weights[421]$_DFF_P_      gen_column[6].u_column.group_sum[2][13]$_DFF_P_
    func   SS     hold     0.0242  u_result_out.res_data_port[81]$_DFF_P_    u_result_out.res_data_port[61]$_DFF_P_
    func   SS     hold     0.0246  u_result_out.res_data_port[68]$_DFF_P_    u_result_out.res_data_port[97]$_DFF_P_
    func   SS     hold     0.0248  gen_column[1].u_column.dot_first$_DFF_P_  gen_column[3].u_column.group_first$_DFF_P_
    func   SS     hold     0.0249  u_result_out.res_data_port[123]$_DFF_P_   u_result_out.res_data_port[127]$_DFF_P_
    func   SS     hold     0.0249  u_result_out.res_data_port[21]$_DFF_P_    u_result_out.res_data_port[22]$_DFF_P_
    func   TT     setup    0.1238  res_ready                                 u_result_out.u_presented_gate.u_icg
    func   TT     setup    0.1294  act_valid                                 u_act_in.act_ready_port$_DFF_P_
    func   TT     setup    0.1343  scan_in[15]                               u_axi_regs.write_addr[4]$_DFF_P_
    func   TT     setup    0.1432  act_valid                                 u_act_in.u_count_gate.u_icg
    func   TT     setup    0.1456  scan_in[9]                                u_act_in.wr_data[36]$_DFF_P_
    func   TT     hold     0.0130  u_result_out.res_data_port[68]$_DFF_P_    u_result_out.res_data_port[97]$_DFF_P_
    func   TT     hold     0.0131  u_result_out.res_data_port[81]$_DFF_P_    u_result_out.res_data_port[61]$_DFF_P_
    func   TT     hold     0.0133  u_result_out.res_data_port[123]$_DFF_P_   u_result_out.res_data_port[127]$_DFF_P_
    func   TT     hold     0.0134  u_result_out.res_data_port[103]$_DFF_P_   u_result_out.res_data_port[83]$_DFF_P_
    func   TT     hold     0.0134  u_result_out.res_data_port[21]$_DFF_P_    u_result_out.res_data_port[22]$_DFF_P_
    func   FF     setup    0.1624  act_valid                                 u_act_in.act_ready_port$_DFF_P_
    func   FF     setup    0.1698  scan_in[15]                               u_axi_regs.write_addr[4]$_DFF_P_
    func   FF     setup    0.1725  res_ready                                 u_result_out.u_presented_gate.u_icg
    func   FF     setup    0.1795  act_valid                                 u_act_in.u_count_gate.u_icg
    func   FF     setup    0.1879  act_valid                                 u_act_in.ready$_DFF_P_
    func   FF     hold     0.0069  u_passthru.pt_out[755]$_DFF_P_            u_passthru.pt_out[767]$_DFF_P_
    func   FF     hold     0.0071  pt_in[767]                                u_passthru.pt_out[767]$_DFF_P_
    func   FF     hold     0.0071  u_result_out.res_data_port[68]$_DFF_P_    u_result_out.res_data_port[97]$_DFF_P_
    func   FF     hold     0.0073  pt_in[764]                                u_passthru.pt_out[764]$_DFF_P_
    func   FF     hold     0.0074  chain_in_data[171]                        u_chain.chain_out_data[171]$_DFF_P_
    shift  SS     setup    5.6715  res_ready                                 u_result_out.u_presented_gate.u_icg
    shift  SS     setup    5.6769  u_chain.chain_out_data[206]$_DFF_P_       chain_out_data[206]
    shift  SS     setup    5.6774  u_chain.chain_out_data[199]$_DFF_P_       chain_out_data[199]
    shift  SS     setup    5.6797  u_chain.chain_out_data[43]$_DFF_P_        chain_out_data[43]
    shift  SS     setup    5.6803  u_chain.chain_out_data[65]$_DFF_P_        chain_out_data[65]
    shift  SS     hold     0.0242  u_result_out.res_data_port[81]$_DFF_P_    u_result_out.res_data_port[61]$_DFF_P_
    shift  SS     hold     0.0243  axi_rready                                u_axi_regs.read_busy$_DFF_P_
    shift  SS     hold     0.0246  u_result_out.res_data_port[68]$_DFF_P_    u_result_out.res_data_port[97]$_DFF_P_
    shift  SS     hold     0.0248  gen_column[1].u_column.dot_first$_DFF_P_  gen_column[3].u_column.group_first$_DFF_P_
    shift  SS     hold     0.0249  u_result_out.res_data_port[123]$_DFF_P_   u_result_out.res_data_port[127]$_DFF_P_
    shift  TT     setup    5.7608  res_ready                                 u_result_out.u_presented_gate.u_icg
    shift  TT     setup    5.7649  u_chain.chain_out_data[199]$_DFF_P_       chain_out_data[199]
    shift  TT     setup    5.7664  act_valid                                 u_act_in.act_ready_port$_DFF_P_
    shift  TT     setup    5.7704  u_chain.chain_out_data[137]$_DFF_P_       chain_out_data[137]
    shift  TT     setup    5.7713  scan_in[15]                               u_axi_regs.write_addr[4]$_DFF_P_
    shift  TT     hold     0.0130  u_result_out.res_data_port[68]$_DFF_P_    u_result_out.res_data_port[97]$_DFF_P_
    shift  TT     hold     0.0131  u_result_out.res_data_port[81]$_DFF_P_    u_result_out.res_data_port[61]$_DFF_P_
    shift  TT     hold     0.0133  u_result_out.res_data_port[123]$_DFF_P_   u_result_out.res_data_port[127]$_DFF_P_
    shift  TT     hold     0.0134  u_result_out.res_data_port[103]$_DFF_P_   u_result_out.res_data_port[83]$_DFF_P_
    shift  TT     hold     0.0134  u_result_out.res_data_port[21]$_DFF_P_    u_result_out.res_data_port[22]$_DFF_P_
    shift  FF     setup    5.7994  act_valid                                 u_act_in.act_ready_port$_DFF_P_
    shift  FF     setup    5.8068  scan_in[15]                               u_axi_regs.write_addr[4]$_DFF_P_
    shift  FF     setup    5.8095  res_ready                                 u_result_out.u_presented_gate.u_icg
    shift  FF     setup    5.8156  u_chain.chain_out_data[199]$_DFF_P_       chain_out_data[199]
    shift  FF     setup    5.8165  act_valid                                 u_act_in.u_count_gate.u_icg
    shift  FF     hold     0.0052  pt_in[767]                                u_passthru.pt_out[767]$_DFF_P_
    shift  FF     hold     0.0057  pt_in[764]                                u_passthru.pt_out[764]$_DFF_P_
    shift  FF     hold     0.0060  axi_rready                                u_axi_regs.read_response$_DFF_P_
    shift  FF     hold     0.0060  chain_in_data[171]                        u_chain.chain_out_data[171]$_DFF_P_
    shift  FF     hold     0.0060  chain_in_data[205]                        u_chain.chain_out_data[205]$_DFF_P_

The mutant run's bench
----------------------

In release 1.3's pair run of r9 the sign-off command's mutant run stopped
with ``prlimit: failed to execute .../test=numbers.sh: Text file busy``. The
busy file is the sign-off command's own: for each run of the bench it writes
a script ``{run}.sh`` that limits processor time and then starts it, while
the same command starts other runs on other threads. A process forked by
another thread while the script is still open for writing holds that open
descriptor until its own exec, and the kernel refuses to execute a file that
is open for writing. The script and its timing are the command's, not the
project's, so a recurrence would go into the pending list as a 'tool:' row.
In r11 every one of the six mutant runs started its benches and passed (29
of 30 caught, 19 of 20 control), and no log of the run holds ``Text file
busy``, so no row was added.

Not run or not checked
----------------------

- The damaged copy's ``close_buf`` proof again stayed up after its verdict
  in r11: it printed ``DONE (FAIL, rc=2)`` at 13:58:31, and the 20-minute
  limit ended it at 14:18:28. The step then read the expected failure and
  passed. Why the prover waits after a failed task was not traced; the
  limit bounds it, and the proof of the undamaged RTL (``make
  prove-close-buf``, in CI) ends with its verdict.
- The derivative is signed off at 833 ps alone (``oise_mxu_compact_1200``
  and ``mxu_pair_compact_1200``), not at 938 ps.
- The floorplan check does not hold the rows' area: its cell density counts
  the core less the SRAMs, halos and closed channels (53.2% at the start),
  where the specification states 54.4% over the rows, which were summed
  once on k1's and r9's floorplans.
- The pairs were not timed flat with ``scan_en`` toggling; both sign-off
  modes hold it.
- Branch coverage stays at 98.047% (251 of 256), below release 1.2's
  98.155%, as in release 1.3; lines are at 100% and mutants at 29 of 30
  (19 of 20 control) in every configuration's run.
- Figures on paths through the SRAMs and the SRAMs' power rest on the kit's
  typical-only abstract of ``fakeram7_64x256`` and are estimates.

The check lines of r11's six sign-off runs and its step summary are kept in
``runs/excerpts`` (r11_*.txt), copied from the runs' logs.
