017: logic power, runs x1, x2a and x2b
======================================

The SRAM clock gates of record 016 took 10.8 mW out of the macros but left
the logic at 32.27 mW (run g2), against the specification's goal of 29.1 mW
for release 1.2. Record 015 puts 8 mW of the logic in the register band and
its port buffers, which the interface and the bench fix, and most of the
rest in the engine's datapath and pipeline registers, which the workload
keeps busy. The two lines left that a layout change can reach are the cell
sizes that repair chose and the clock tree. Each run below is ``make final
THREADS=8`` from g2's placement, with the sign-off power check on the
workload at TT and ``make power-breakdown``.

Run x1: power recovery by sizing
--------------------------------

x1 added a power recovery after the tree's setup repair, which sizes down
cells whose slack at SS allows it while keeping 30 ps in hand. The router
took its own result back, as it judged the recovery by area and found
nothing that saved area without costing slack (its lines are in
tools/logs/recover_power.txt). The tree step's timing and cells came out
the same as g2's, so x1 was stopped there and not measured further.

Runs x2a and x2b: clock tree buffers
------------------------------------

g2's tree has 376 buffers: 88 BUFx16f, 133 BUFx12f, 140 BUFx8 and 15 BUFx4,
and the 20 largest cells of record 015 are all tree buffers of 20 to 25 uW.
x2a took BUFx16f out of the tree builder's list and made the root a BUFx12f.
x2b kept only BUFx4 and BUFx8, with a BUFx12f root.

============================  ========  ========  ========
figure                              g2       x2a       x2b
============================  ========  ========  ========
power_mw                        60.344    60.515    60.248
logic power, mW                 32.274    32.425    32.154
clock tree and gates, mW         3.781     3.829     3.566
flops, mW                       10.983    10.998    10.975
delay cells, mW                  0.901     0.955     1.052
port buffers, mW                 2.541     2.553     2.566
datapath, mW                    14.023    14.045    13.950
tree buffers                       398       403       539
delay cells                      2,460     2,692     2,839
cell area, um2                 6,986.3   7,003.3   7,009.2
skew at the tree step, ps         19.8      17.8      26.4
flow setup / hold, ps          +21.7 /   +23.5 /   +24.3 /
                                  +6.8      +6.0      +5.3
============================  ========  ========  ========

Delay cells are counted by the breakdown's classes. The smaller buffers of
x2b take 0.22 mW out of the tree, most of it their own internal power, and
give back about half of that in delay cells, as the wider spread of the
tree's arrivals needs more hold repair in the band. x2a's tree, with
BUFx12f leaves in place of BUFx16f, drew more. x2b is kept (commit
``d31dea2``).

Where the goal stands
---------------------

The best logic figure is x2b's 32.154 mW, 0.7% under release 1.1's 32.375
mW, against the goal of 29.1 mW. Three different attempts, each from a line
of the breakdown, have missed it: the SRAM clock gates, power recovery by
sizing and the clock tree's buffers. The changes that the breakdown still
shows are small beside the 3.1 mW that remain, and were estimated, not
made:

- Gating the activation input register with the port's accept. The port
  is valid in 77% of the workload's cycles, and the register and the
  magnitude tree behind it copy random data in the rest, about 0.3 mW. This
  was made afterwards and gave 0.51 mW, but missed the area goal, and was not
  kept (record 019).
- Two operand broadcast copies in place of four, 256 flops fewer, about
  0.5 mW before the buffers that the doubled fan-out would need.
- Zeroing the chain's write data toward the weight buffer outside consumed
  beats, 0.25 mW at most.

The band and its port buffers, 8 mW, and the engine's pipeline are where the
rest lies, and neither changes without a change of the interface or of the
datapath's architecture. The goal stays on the pending list with this figure
and cause.
