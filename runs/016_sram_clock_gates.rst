016: SRAM clock gates, runs g1 and g2
=====================================

Record 015 found the SRAMs' clock pins to be the largest line of release
1.1's power. The abstract charges 1.345 pJ on each edge of a macro's clock pin,
with or without ``ce_in``, so all seven drew about 2.9 mW each whether they
were accessed or not. Release 1.2 gates each macro's clock with its chip
enable in the SRAM wrapper (specification, section SRAM clock gates). Both
runs are ``make final THREADS=8`` on the changed RTL.

Hanging the gates on the tree
-----------------------------

Run g1 hung each gate's clock pin where the macro's own pin used to hang,
ranked by the old estimate of 30 ps for the buffer. The gate took 60 to 85 ps
at SS to drive the macro's 25 fF clock pin, so the macros landed 1 to 26 ps
behind the registers' mean instead of 40 ps ahead::

    sram clock ss: u_act_buf.u_sram_a0.u_macro gate 221.4 ps, macro 327.3 ps, -26.5 ps ahead of the registers' mean 300.8 ps
    sram clock ss: u_weight_buf.u_sram_b1h1.u_macro gate 215.9 ps, macro 302.0 ps, -1.2 ps ahead of the registers' mean 300.8 ps

Hold repair then needed 3,469 delay cells, against 2,933 in release 1.1.
For g2 the placement puts each gate and a BUFx8 behind it beside the macro's
clock pin, and the tree step ranks the tree nets a second time with the gate's
delay measured in the first round. The macros then stand 35 to 65 ps ahead of
the mean at SS and 26 to 47 ps ahead at FF, and the delay cells fell to 2,433
(flow counts)::

    sram clock ss: u_act_buf.u_sram_a0.u_macro gate 185.7 ps, macro 250.3 ps, 50.7 ps ahead of the registers' mean 301.0 ps
    sram clock ss: u_weight_buf.u_sram_b0h0.u_macro gate 203.7 ps, macro 266.3 ps, 34.7 ps ahead of the registers' mean 301.0 ps
    sram clock ss: u_weight_buf.u_sram_b1h0.u_macro gate 174.0 ps, macro 235.7 ps, 65.2 ps ahead of the registers' mean 301.0 ps

The gate and its buffer take about 65 ps at SS between the tree and the
macro, so every ``ce`` path has that much less time than in release 1.1.
g2's flow timing is +21.7 ps setup at SS and +6.8 ps hold.

Power
-----

g2's sign-off power check (``signoff run signoff/oise_mxu.toml --only
power``) on the workload at TT, against run p0 (release 1.1), with the split of
``make power-breakdown``:

==========================  =======  =======  =======
figure, mW                  p0       g2       change
==========================  =======  =======  =======
power_mw                    71.279   60.344   -10.935
macro_power_mw (estimate)   38.905   28.071   -10.834
SRAM abstract part          21.405   10.571   -10.834
logic power                 32.375   32.274   -0.101
clock tree and gates         3.747    3.781   +0.034
flops                       10.945   10.983   +0.038
port buffers                 2.485    2.541   +0.056
delay cells                  1.100    0.901   -0.199
datapath                    14.054   14.023   -0.031
==========================  =======  =======  =======

By macro, from the abstract (mW):

==================  =====  =====
macro               p0     g2
==================  =====  =====
A0                  3.078  1.762
A1                  3.030  1.700
A2                  3.095  1.544
bank 0, half 0      3.091  2.534
bank 0, half 1      3.117  2.553
bank 1, half 0      2.997  0.239
bank 1, half 1      2.997  0.239
==================  =====  =====

The saving, 10.8 mW, is more than the 8.6 mW that the specification
expected, because the workload reads bank 0 only and keeps bank 1 idle. It
rests on the abstract and is an estimate. The logic power barely moves: the
seven gates and their buffers add about what the tree saves on the macros'
pins, and the fewer delay cells give 0.2 mW.
