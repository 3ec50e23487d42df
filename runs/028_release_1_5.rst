028: release 1.5, the AXI reset valids and the pair's bump alignment, runs i0 to i2, q1 and r12 to r14
=======================================================================================================

Release 1.5 adds the long-token derivative (record 027) and three repairs
that reach every configuration. The AXI slave now drops ``axi_bvalid`` and
``axi_rvalid`` at the first ``axi_clk`` edge that samples ``axi_aresetn``
low, as the AXI reset rule asks, so every netlist changed. The pair's drop
is judged with the bump array at the alignment that is worst for each rail,
and the block's M8 supply pins were made denser to meet the pair's 2.0%
there. The 28-cycle quantization latency is missed when results are held
back, and that is listed rather than mended. All three outlines were laid
out again from synthesis, recorded in run q1 and signed off in release run
r14 on ``f8b920c``.

The AXI reset valids
--------------------

``mxu_axi_regs`` gated ``write_response`` and ``read_response`` with
``reset_n``, the regional copy of the AXI reset, so both valids fell one
``axi_clk`` edge after the pin register had taken the reset. They are now
gated with the pin register as well. The readies keep their edges. The
locked agent expects the new edges, and the locked pending rows were dropped
once ``test=axi_reset`` passed on both blocks and both pair benches passed.

Our own long-token bench gained a one-cycle AXI reset with a write and a read
response waiting and both readies raised in the cycle after edge a. On the
RTL before the mend the bench fails there (both responses transferred at
a + 2), and its agent flags the valids one edge late::

    ERROR dut edge 2956: axi_bvalid 1, expected 0
    ERROR dut edge 2956: axi_rvalid 1, expected 0
    ERROR bench edge 2959: a response waiting at a one-cycle AXI reset was transferred (write 0, read 0)

The lockstep checks against releases 1.2 and 1.3 take this as their one
intended difference: while the pin stage holds the reset, the current RTL's
valids and response fields must be 0, and everywhere else every output is
compared as before. Each seed of a million cycles meets 700 to 780 such
cycles in which the earlier release still presented a response. A copy of
the RTL with the valids gated by the regional copy alone fails both lockstep
checks (``LOCKSTEP FAIL: axi_bvalid is not low in an AXI reset``).

The two AND gates changed the synthesized netlist more than their size:
release 1.3's configuration went from 43,529 to 43,940 cells in synthesis's
own count (43,522 to 43,933 in the sign-off command's), and the routed cell
area from 7,641.9 to 7,685.8 um2, under the goal of 7,710 um2.

The quantization latency with results held back
-----------------------------------------------

The last-beat hold counts the activation reads ahead and not the result
slots. The long-token bench's ``test=held_latency`` (``make
check-held-latency OUTLINE=long``) streams six tokens of 416 elements with
``res_ready`` low until 600 cycles after the first beat, and reads each
token's first INT8 operand at the multipliers on the engine's tags,
calibrated against the latency from the ports on a token with ``res_ready``
high (23 cycles both ways)::

    token 3: first beat 1217, last beat 1242, first operand 1265, latency 23 cycles
    token 4: first beat 1243, last beat 1268, first operand 1749, latency 481 cycles
    token 5: first beat 1269, last beat 1747, first operand 1775, latency 28 cycles
    FIGURE held_quant_latency_cycles 481

The fifth token's last beat is let in while all four slots are held, and the
token waits for a slot as long as ``res_ready`` stays low. A repair would
change the locked testbench's slot-release case, so the miss is listed in the
README's target table and known limits, and the run stays out of CI and the
release run. It was run on the long-token block only; the rule is the same
RTL on all three outlines.

The pair's drop at the worst bump alignment
-------------------------------------------

The drop solver takes each block's current on the block's centre line, on
each M8 pin strap, and the pair's feed points stand where the bumps would.
Scratch sign-off runs of power and drop (``--only power,ir``, the blocks at
their recorded power given as ``macro_mw``) on the long-token pair of run
i0, whose blocks had release 1.4's pins (1.6 um every 10.8 um), gave:

=================================================  ======  ======
bump array against the pair                        VDD     VSS
=================================================  ======  ======
centred, five columns, one over the blocks         1.80%   0.99%
centred, six columns straddling the blocks         2.20%   1.90%
columns straddling, VDD rows straddling u_south    2.33%   1.94%
columns straddling, VDD rows straddling u_north    2.30%   1.94%
five columns, the first 58 um from the west edge   1.81%   1.00%
=================================================  ======  ======

With a column over the blocks the worst point is the pair's west ring, where
the activation port buffers stand; with the array off the centre line it is
the blocks' centre, and the current then runs sideways on the blocks' M8
pins. The pins are now 1.7 um wide every 5.4 um, the widest strap that keeps
the deck's 1 um spacing at that pitch under its 2 um maximum width. In
runs i1 and i2 the same pairs, at the worst alignment with either block's
centre straddled, gave:

=============================  ===========  ===========
pair, rows straddling          u_south      u_north
=============================  ===========  ===========
release 1.3's, 833 ps          1.72/1.48%   1.68/1.42%
compact, 833 ps                1.58/1.91%   1.59/1.96%
long-token, 938 ps             1.81/1.03%   1.80/1.09%
=============================  ===========  ===========

(VDD/VSS.) Each outline now names, per rail, the block whose straddling
drops more (``PAIR_BUMP_MIDWAY``), and the feed point script places that
rail's rows and the columns accordingly. Release 1.3's and the compact pair
were not run with the old pins at the worst alignment.

Global routing with the new pins
--------------------------------

With the new pins the long-token block's global routing stage stopped (run
i1): the router's log named an overflow of 8 edges left by its incremental
pass and then rerouted them in passes of its own, and the stage failed on
the log's words. The stage now counts the edges in the
router's congestion report, where an edge is an overflow only if its use
exceeds all its tracks and not just the 0.75 that global routing keeps, and
a log that names an overflow without a report passes with a note. Our
congestion map of that route had no edge over all its tracks, and detailed
routing left no violation. In q1 the compact block's log named an
intermediate overflow of 68 and then 101 edges over the kept capacity, all
with free tracks.

Record pass q1 and the release runs
-----------------------------------

q1 built the three outlines at ``THREADS=8`` on ``52d0428``, measured each
pair's latency table on its routed pair (a second layout and measurement
gave the same tables), and renewed the recorded figures with ``--record``
and ``--only`` (blocks: bench, size, placement, routing, power, slack,
exceptions and goals; pairs: size, placement, routing, slack and exceptions).
r12, ``make signoff --release`` on ``b9af576``, rebuilt q1's netlists, DEFs,
GDS, LEFs and Liberty to the byte, and was stopped after 12 minutes: the flat
timing self-test's run without the timing hook no longer failed on release
1.3's and the compact pair, which now time the same hold at FF without the
hook (+3.9 and +2.7 ps). Flat timing now fails when the hook has not set the
timer to take a gate's inputs one at a time, and the self-test expects that
on all three pairs.

r13, the same on ``31fc585``, showed one more miss of our own checks: flat
timing of the compact pair at SS gave -0.7 ps on two endpoints,
``act_north_valid`` to ``u_north``'s ``act_ready`` register (the pair's
sign-off had +0.9 ps there in q1)::

    FAIL setup func ss: worst slack -0.7 ps over the whole pair, 2 of 37716 endpoints below zero,
    worst act_north_valid -> u_north/u_act_in.act_ready_port$_DFF_P_/D

Of the path's 271 ps from the port, 44 ps are the pair's BUFx2 port buffer
driving the block's input inverter. The pair's ``act_*_valid`` port buffers
are now BUFx4, and the same flat timing on q1's blocks gives +0.3 ps for the
compact pair (the next path, ``res_north_ready`` to the result port's clock
gate), +3.8 ps for release 1.3's pair at 833 ps and +37.2 ps for the
long-token pair. BUFx4 on ``res_*_ready`` as well made that path 2.7 ps worse
and was left out. The pairs' figures were recorded again on the new pair
layouts; the latency tables came out unchanged. r13 was then stopped; one of
its block sign-off runs had already been killed when the machine ran out of
memory, while scratch runs of ours shared it.

Release run r14
---------------

r14 is ``make signoff RUN=r14 SIGNOFF_ARGS=--release THREADS=8
MODEL_CHECK_JOBS=2`` in a clean checkout of ``f8b920c``, on a new machine,
with an empty build folder. All 59 steps passed, and each of the eight
configurations ended in SIGNOFF PASS (29 passed; not applicable: frozen,
antenna, rebuilt, and levels or goals, faults). Figures from the runs'
reports (setup at SS func, hold at FF, drop, power):

=========================  ==========  =========  =======  =========
configuration              setup       hold FF    IR       power
=========================  ==========  =========  =======  =========
oise_mxu (938 ps)          +136.1 ps   +3.4 ps    0.79%    62.7 mW
oise_mxu_1200 (833 ps)     +31.1 ps    +3.4 ps    0.89%    68.2 mW
oise_mxu_compact_1200      +26.8 ps    +6.5 ps    0.86%    68.7 mW
oise_mxu_long (938 ps)     +41.5 ps    +4.5 ps    0.54%    63.1 mW
mxu_pair (938 ps)          +109.4 ps   +11.6 ps   1.58%    127.6 mW
mxu_pair_1200 (833 ps)     +4.4 ps     +11.6 ps   1.72%    138.8 mW
mxu_pair_compact_1200      +2.4 ps     +12.2 ps   1.96%    139.5 mW
mxu_pair_long (938 ps)     +38.3 ps    +0.5 ps    1.80%    128.9 mW
=========================  ==========  =========  =======  =========

The block figures equal q1's recorded figures to the last digit, and the
pairs' equal those recorded on ``f8b920c``'s pair layouts. q1's file hashes
were kept on the machine that ran it, which was replaced, so byte equality
of r14's files with q1's was not checked; the floorplan pictures of all three
outlines drawn again from r14's DEFs equal the committed ones to the byte,
and the routed pictures of release 1.3's and the compact outline differ only
in their timestamps.

Our checks in r14: SLVT share 12.56%, 11.69% and 3.60% (release 1.3's,
compact, long-token); clock skew at SS 32.7, 37.6 and 37.5 ps, port
registers within 13.0, 11.8 and 16.3 ps of their clock's mean; Liberty
models against extraction within 1.72, 1.37 and 3.92 ps (long-token:
``act_data[190]`` setup at SS). Flat timing of the pairs at SS and FF,
whole pair: release 1.3's +3.8/+3.9 ps (833 ps) and +108.8 ps setup (938
ps), compact +0.3/+2.7 ps, long-token +37.2/+8.4 ps (setup/hold).

The check lines of r14's eight sign-off runs and its step summary are kept in
``runs/excerpts`` (r14_*.txt), copied from the runs' logs.

What was not checked
--------------------

- The pair's drop with the old pins at the worst alignment was run on the
  long-token pair only.
- ``test=held_latency`` runs on the long-token block only.
- Our flat timing of each pair and the pairs' sign-off were not run with
  the old M8 pins on this release's netlists.
