019: gated activation input register, runs a1 and a2
=====================================================

Record 018 found the drivers of the activation SRAMs' write data to be the
hottest spot of the block, and record 015 confirms them as a line of the
power: about 1.5 mW on run x2b, counting every buffer and inverter from the
input register to the 768 ``wd_in`` pins. The register copies ``act_data`` at
every edge, ``act_valid`` is high in 77% of the workload's cycles, and the
bench drives random data in the others. A fourth attempt at the logic goal
clocked the register's 256 data flops through the beat counter's existing
clock gate, after a review of the change before its RTL (R35 to R39 in the
review table), with a simulation check in ``mxu_act_in`` that the data hold
at every edge without a beat or reset. ``make check-assertions`` passed on
that RTL, its copy with the data flops on the free clock fired the check, and
the bench passed (15 of 15 runs, mutants 29 of 30 and 19 of 20 with the same
survivors as before).

Run a1 is that RTL with x2b's clock tree, run a2 the same RTL with g2's tree
(BUFx12f and BUFx16f in the list), each ``make final THREADS=8`` and, for a1,
the sign-off power check on the workload at TT.

============================  ========  ========  ========
figure                             x2b        a1        a2
============================  ========  ========  ========
power_mw                        60.248    59.726   not run
logic power, mW                 32.154    31.644   not run
synthesized cells               38,970    39,962    39,962
synthesized area, um2           16,362    16,436    16,436
routed cells                    47,460    47,921    48,421
cell area, um2                 7,009.2   7,064.7   7,090.7
flow setup / hold, ps          +24.3 /   +24.1 /   +20.9 /
                                  +5.3      +8.0      +7.0
============================  ========  ========  ========

Synthesized area includes the seven SRAMs. The gate took 0.51 mW out of the
logic, as estimated. The change itself adds no cell, but synthesis of the
changed RTL mapped the untouched logic differently, with 992 more cells and
74 um2 more area, and none of its worst paths start at the gated flops (the
path from ``u_act_in.wr_data`` into the magnitude tree had +58 ps in
synthesis). The routed block then missed the cell area goal of 7,054 um2 by
10.7 um2 with x2b's tree and by 36.7 um2 with g2's. a2 was stopped before
its power run.

The logic goal of 29.1 mW is missed with or without the change, and the area
goal is met only without it, so the change was not kept and release 1.2 is
x2b's RTL and tree. The port registers of a1 stayed within 16 ps of their
clock's mean at SS, TT and FF (our clock check), so the review's concern R35
did not arise on that run.
