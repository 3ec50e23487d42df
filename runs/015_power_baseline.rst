015: power of release 1.1, run p0
=================================

Run p0 rebuilt release 1.1 from a clean clone of commit ``3c6443a`` with
``make final`` and ``make eco-final`` (``THREADS=8``), and ran the sign-off
command's power check on the changed block, ``signoff run
signoff/oise_mxu_eco.toml --only power``. This is the workload run at TT as
release 1.1 takes it, with no window and the bench's own stimulus. It gave
71.279 mW, the figure of release run r4, so the rebuild stands for r4. The
split below is ``scripts/power_breakdown.py`` on that run's instance table
(``make power-breakdown``), whose class sums agree with the run's internal,
switching, leakage and macro figures within 0.01 mW.

Figures of the run
------------------

======================  ========
figure                  mW
======================  ========
power_mw                71.279
internal_power_mw       35.819
switching_power_mw      16.962
leakage_power_mw         0.998
clock_power_mw           3.747
sequential_power_mw     10.989
combinational_power_mw  17.639
macro_power_mw          38.905
======================  ========

The workload takes 1,560.8 ns (111.3 nJ). Logic power, ``power_mw -
macro_power_mw``, is 32.375 mW. The SRAMs' 38.905 mW are 21.405 mW from the
kit's typical-only abstract and 17.500 mW that the run adds (2.5 mW a macro,
the specification's figure for IR drop), so they are an estimate.

By class
--------

==========================  =====  ========  =========  =======  ======  ==========
class                       cells  internal  switching  leakage   total  % of logic
==========================  =====  ========  =========  =======  ======  ==========
clock tree buffers            354     1.426      2.221    0.002   3.648        11.3
clock gates                    63     0.059      0.040    0.000   0.098         0.3
flops, gated                 5011     4.892      1.134    0.017   6.043        18.7
flops, ungated               2195     3.964      0.932    0.006   4.902        15.1
delay cells, band            1855     0.336      0.586    0.001   0.922         2.8
delay cells, other ports      659     0.077      0.059    0.000   0.136         0.4
delay cells, reg to reg       271     0.018      0.012    0.000   0.030         0.1
delay cells, scan, SRAM       148     0.006      0.007    0.000   0.012         0.0
port buffers                 1522     0.399      2.085    0.001   2.485         7.7
datapath                    35099     4.526      9.460    0.068  14.054        43.4
spare cells and ties          340     0.044      0.000    0.000   0.044         0.1
SRAM macros (abstract)          7    20.076      0.427    0.902  21.405           -
SRAM macros (added)             -         -          -        -  17.500           -
==========================  =====  ========  =========  =======  ======  ==========

Figures in mW. The scan, SRAM and crossing classes of delay cells are one
row. The clock tree and gates together give 3.747 mW, the run's
``clock_power_mw``.

By unit
-------

=============  =====  ======  ========  =====  ========  ========  ======
unit           clock  gated   ungated   delay  port      datapath  total
=============  =====  ======  ========  =====  ========  ========  ======
u_quant        0.721  2.093   0.004     0.001  0.321     4.950      8.090
columns (8)    0.691  1.038   0.064     0.001  0.666     4.730      7.194
band           0.837  0       3.374     0.926  0.204     0.189      5.539
u_weight_buf   0.458  1.187   0.020     0.032  0.953     1.344      4.008
u_act_buf      0.285  0.479   0.222     0       0.004     1.617      2.607
u_ctrl         0.351  1.094   0.260     0.003  0.120     0.649      2.477
u_act_in       0.228  0.011   0.886     0.136  0.049     0.394      1.719
others         0.176  0.141   0.071     0       0.166     0.181      0.740
=============  =====  ======  ========  =====  ========  ========  ======

Gated and ungated are the flops, delay the delay cells and port the port
buffers. Totals are the unit's logic and include the spare cells (0.044 mW in
all). Output port buffers take
their unit from where they stand, so the 1,040
``pt_out`` buffers at the south edge count under the weight buffer.

Largest contributors
--------------------

- The seven SRAMs' clock pins. The abstract charges 1.345 pJ on each edge of
  the macro's clock pin whatever ``ce_in`` is, 2.87 mW a macro, 20.1 mW of the
  abstract's 21.4 mW. Confirmed as the largest single cause, in macro power.
- The flops, 10.9 mW of logic, 7,065 ``SDFHx1`` in all (33%). The largest
  groups are the 1,040 pass-through flops (2.74 mW), the four operand
  broadcast registers (512 flops, 1.09 mW), the weight read register (512,
  1.00 mW), the quantizer's product register (416, 0.80 mW), the activation
  input register (256, ungated, 0.63 mW) and the chain data register (256,
  0.60 mW).
- The register band, 5.5 mW, 17% of logic. The bench drives random data on
  ``pt_in`` and on every ``chain_in`` field in every cycle, valid or not, and
  checks ``pt_out`` and the ``chain_out`` fields against the previous cycle's
  inputs in every cycle. The interface requires that copy, so the band's flops
  stay ungated, and each bit also crosses the full height to its south pin
  (the ``pt_out`` port buffers alone take 1.9 mW, the ``chain_out_data``
  ones 0.5 mW).
- The clock tree, 3.65 mW in 354 buffers, 1.43 mW of it internal. The 20
  largest cells are all tree buffers (BUFx12f and BUFx16f, 20 to 25 uW), the
  seven SRAM clock buffers among them at 22 to 23 uW.
- The quantizer and the columns, 15.3 mW together, mostly datapath doing the
  work of the token stream, which keeps the engine busy through most of the
  workload.

The review's other candidates
-----------------------------

- Shared buses. The write data of the three activation SRAMs runs from the
  input register to all 768 ``wd_in`` pins, and the 386 buffers and
  inverters that drive it draw 1.37 mW (record 018, which found them at the
  block's worst IR drop too). The register copies ``act_data`` at every edge,
  and the bench drives random data in the cycles without a beat, 23% of the
  workload, so part of that is spent on data that no SRAM takes. This line is
  confirmed, and taken up in release 1.2 (specification, section Activation
  input register). The chain's write data reaches the weight buffer's write
  register from the chain data flops, whose wires run south to the
  ``chain_out`` pins anyway, and the cells that drive only the write
  register's data pins draw 0.25 mW, so that bus is rejected as a cause.
- Delay cells. All 2,933 draw 1.1 mW, 0.92 mW of it in the band, where every
  input's FF hold needs them. The 271 between registers draw 0.03 mW, so their
  rise after the spares' placement (record 012) is no power cause.
- Leakage is 0.998 mW, 0.902 mW of it in the SRAMs' abstract, and is not
  chased.

What follows
------------

The SRAM clock gates (specification, section Release 1.2) take the largest
line, in macro power. The logic target of 29.1 mW asks for 3.3 mW out of
32.4, and no single line above offers it: the band and the port buffers,
8 mW together, are fixed by the interface and the bench, and the quantizer
and columns by the workload. The attempts at logic power are in the records
that follow.
