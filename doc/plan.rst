======================
Oise-MXU specification
======================

Oise-MXU is the matrix slice of a mobile NPU's tensor core. The tensor core
stacks 16 instances in one column, and each instance works on a token stream
of its own. It takes FP16 activations from the west, quantizes each token to
INT8 with a per-token scale, multiplies the token with INT4 weights for eight
output channels and sends eight FP16 results per token out of the east edge.
Accumulation is output stationary and every output channel has its own scale,
as in the tensor unit of the Qualcomm Hexagon NPU (Hot Chips presentation,
sections Tensor and Tensor Data Locality).

The block runs at 1.0667 GHz (938 ps) at the SS corner of ASAP7, which is one
eighth of the LPDDR5X rate of 8,533 MT/s, so the tensor core's DMA needs no
rate converter. It is hardened as a macro that abuts its neighbors north and
south. Two buses cross it from north to south through one register stage:
the 256-bit weight chain, which loads the weights and scales of every
instance, and the vector unit's 1,040-bit write-back bus to scratchpad. A
32-bit AXI4-Lite slave holds the token length, the bank select and the status.
The ports and their cycle timing are given in the Oise-MXU interface.


Data flow
=========

A token of L elements (256 to 1,024 in steps of 16) arrives as n = L/16 beats
of 16 FP16 elements. The beats are written into one of three activation
buffers, and on the way a 16-lane magnitude tree and a running maximum find
the token's amax. Once the last beat is in, a divider forms r = 127/amax. The
engine then reads the buffer back one word per cycle, the quantizer turns every
element into INT8, and the 16 operands are broadcast to eight columns. Each
column multiplies them with 16 INT4 weights of its channel and adds the sum
into a 24-bit accumulator. After the token's last word the eight sums go to
the rescaler, which scales one channel per cycle, and the result leaves through
a four-entry queue.

::

    act_data, 256 b
         |
         v
    input register ------------> activation buffers A0, A1, A2
         |                                |
         v                                | one word a cycle
    magnitude tree, running max           v
         |                         quantizer, 16 lanes
         v                                ^     |
    divider, r = 127/amax ------ r -------+     |
                                                v
                                       operand broadcast
                                                |
                                                v
    weight chain --> banks 0, 1 --------> 8 columns of 16 MACs,
                     512 b a cycle        24-bit accumulators
                                                |
                     scales ------------> rescaler, one channel a cycle
                                                |
                                                v
                                       result queue --> res_data, 128 b

Eight columns of 16 multipliers give 128 MACs per cycle. A token of 1,024
elements needs 1,024 x 8 = 8,192 MACs, so the block takes one such token per 64
cycles, which is also the rate at which its 64 beats can arrive.


Units
=====

The top is ``oise_mxu`` with two parameters, ``COLUMNS`` (6 to 8, default 8)
and ``BUFFER_ROWS`` (64, or 256 in the derivative of section Release 1.5).
Every module has a file of its own.

===================  ===========================================================
module               function
===================  ===========================================================
``mxu_act_in``       input register, beat counter, buffer write, magnitude
                     tree, running max in one cycle, non-finite flag
``mxu_act_buf``      buffers A0 to A2 with their states (free, filling,
                     waiting, reading), read multiplexer, one descriptor per
                     buffer (length, bank, amax, r, zero and non-finite flags)
``mxu_recip``        r = RN32(127/amax), two quotient bits per cycle from
                     one radix-4 step
``mxu_quant``        16 lanes of saturate(RNE(RN32(x * r))), four stages
``mxu_weight_buf``   four weight SRAMs (two banks of two halves), chain
                     writes, bank conflict rule, 2 x 8 scale registers
``mxu_chain``        chain register, hop decode and decrement, forwarding
``mxu_passthru``     1,040-bit register stage without reset or gating
``mxu_mac_column``   16 INT8 x INT4 multipliers in three stages: products and
                     four group sums, the beat's dot product, and the 24-bit
                     accumulator in one cycle, sum held after the token
``mxu_rescale``      s_a, per-channel scale, FP16(acc * scale), one channel a
                     cycle for all columns
``mxu_result_out``   four-entry result queue on the result port: the port
                     registers of the presented result, a standby register
                     and two entries behind them
``mxu_axi_regs``     AXI4-Lite slave and registers on ``axi_clk``
``mxu_ctrl``         token scheduler, engine context, result slots, bank
                     in-use state, sticky status, reset distribution
``mxu_sram``         wrapper around the kit's SRAM macro, one file for each
                     macro (section Release 1.5)
``mxu_clock_gate``   wrapper around the kit's integrated clock gate
===================  ===========================================================

Wide register groups with an enable are clocked through ``mxu_clock_gate``,
whose test enable takes ``scan_en``. Only control registers have a reset, and
of the datapath only the accumulators and the scale registers. The other
datapath registers and the pass-through bus have none.


Token pipeline
==============

Edges are rising edges of ``clk``. In this section edge 0 is the edge at which
a token's last beat is transferred, and F is the edge at which the token's first
INT8 operand is loaded into the operand broadcast register, which is the
register that feeds the multipliers.

Quantization latency
--------------------

With the engine free, the first operand reaches the multipliers 23 edges after
the last beat. The requirement is 28.

========================================  ========  ======
step                                      edges     cycles
========================================  ========  ======
magnitude tree, two levels per cycle      1, 2      2
running max and token close               3         1
amax normalization for subnormals         4         1
26 quotient bits, two per cycle           5 to 17   13
round and pack r                          18        1
quantizer                                 19 to 22  4
operand broadcast register                23        1
total                                               23
========================================  ========  ======

The quotient needs 24 significand bits, one bit because the quotient of two
significands can fall below 1, and a round bit. The remainder gives the sticky
bit, so r is correctly rounded. The first activation read takes place at edge
17, and its data wait in a register while r is packed at edge 18.

Each cycle of the divider takes both quotient bits in one radix-4 step. Four
times the remainder is compared with M, 2M and 3M side by side (M is the
normalized significand of amax, and 3M is formed once at the start), and the
largest multiple that fits gives the two bits and the new remainder. The bits
and the remainder are those of two binary restoring steps, but a cycle holds
one 14-bit subtraction instead of two in series.

Quantizer stages
----------------

The quantizer works on 16 lanes side by side with one r per word. Write t for
the sum of the unbiased exponents of x and r and P for the product of their
significands (11 by 24 bits, so P lies in [2^33, 2^35) for normal inputs).
Then x * r = P * 2^(t - 33). For t below -2 the product is under 0.5 and gives
0, and from t = 7 on it is at least 128 and saturates, so only t from -2 to 6
needs the datapath. The stages keep the edges 19 to 22:

=====  ==========================  ==============================================
edge   registers                   work
=====  ==========================  ==============================================
19     ``lane_significand``,       x normalized (a subnormal by its leading
       ``lane_exponent``,          zeros), the sign of the product, and r's
       ``lane_sign``,              significand and biased exponent as they come
       ``r_significand``,
       ``r_exponent``
20     ``product_sum``,            zero and saturation flags and t + 2, and P in
       ``product_carry``,          carry-save form from bit 9 up: radix-4 digits
       ``product_low_carry``,      of x select six rows of r, which go through
       ``product_sticky``,         three levels of carry-save adders. The nine
       ``product_exponent``,       bits below are reduced to a carry into bit 9
       ``product_zero``,           and a sticky bit.
       ``product_saturate``
21     ``align_product``,          the add completed, P[34:26] kept, and the
       ``align_carry``,            FP32 rounding folded into a carry and a sticky
       ``align_sticky``,           bit for the bits below the round bit, with
       ``align_exponent``          t + 2 passed on
22     ``q``                       the shift to the integer point, rounding to
                                   the nearest integer with ties to even, the
                                   clamp and the sign
=====  ==========================  ==============================================

Stage 3 never forms the FP32 value. RN32 keeps the top 24 bits of P, so it can
only add one unit at bit 11 (bit 10 when P is below 2^34), and the integer
point lies at least 16 bits above that. The unit reaches the round bit only
when every bit between is one, and then those bits become zero. Otherwise it
leaves the round bit alone and only makes the bits below it nonzero. We therefore
take the round and sticky bits of the exact product and correct them: when the
round-up carries through, the round bit is set and the sticky bit is cleared,
or, with the round bit already set, the integer part goes up by one, which
the round bit and a set sticky bit give as well. For example, a product
2^-30 below 1.5 has integer part 1, round bit 0 and ones below it. RN32 gives
1.5, a tie, so q is 2, the even integer, where the exact product alone would
give 1. The all-ones and all-zeros tests read the sum and carry vectors bit by
bit, so they run beside the add and not after it. With ones below bit i, the
carry into bit i is the AND of the two vectors one place down, so bit i of the
result is one exactly when the XOR of its two vector bits differs from that
AND. The all-zeros test uses the OR in the same way.

Back-end depth
--------------

From F on, the pipeline runs at a fixed depth for ``COLUMNS`` = 8. For a token
of n beats:

==============================================================  ===========
event                                                           edge
==============================================================  ===========
first activation read, engine start                             F - 6
activation read of beat j                                       F - 6 + j
weight read of beat j (SRAM edge, requested one edge earlier)   F - 1 + j
operand and weights of beat j at the multipliers                F + j
engine context copied for the rescaler                          F + n - 8
last activation read, buffer open to a new token                F + n - 7
last weight read, bank released                                 F + n - 2
column sums final                                               F + n + 2
result enters the queue, ``res_valid`` high after this edge     F + n + 15
==============================================================  ===========

A column takes three edges from its operands to its sum. The edge after the
operands loads the products' sums in four groups of four lanes, the next loads
the dot product of the beat, and the third adds it to the accumulator, or loads
the accumulator with it on the token's first beat. The accumulate stage thus
holds only the 24-bit add and its first-beat select.

We call F + n + 15 the token's result edge R. The 13 edges after the column
sums are the rescaler's accumulator stages (eight channels, one per cycle)
and the queue entry. The channel scales are formed before the sums are final. When the result port has taken every earlier result,
``res_valid`` rises after edge R, and with ``res_ready`` high the result is
transferred at R + 1.

For example, a token of 1,024 elements whose last beat arrives at edge 0, with
the engine free, has F = 23. Its last operand is at edge 86, its last weight
read at 85, ``res_valid`` rises after edge 102 and the result is transferred at
edge 103.

Rescaler
--------

The channel scales don't depend on the accumulators, so the rescaler forms
them from the engine context ahead of the column sums. Its start comes from
the read tags and is sampled at F + n - 3. s_a takes two stages, and each
channel then passes four scale stages and five accumulator stages, one channel
per cycle. For channel c (0 to 7):

=====================================================  =====================  =============
step                                                   registers              edge
=====================================================  =====================  =============
amax normalized, times the significand of RN32(1/127)  ``amax_product_*``     F + n - 2
s_a rounded to FP32                                    ``activation_*``       F + n - 1
s_w[c] taken from the context and normalized           ``weight_*``           F + n + c
s_a times the low six and high five bits of s_w[c]     ``scale_partial_*``    F + n + 1 + c
sum of the two parts                                   ``scale_product_*``    F + n + 2 + c
scale rounded to FP32, sum of channel c normalized     ``scale_*``,           F + n + 3 + c
                                                       ``accumulator_*``
accumulator times scale as a sum and a carry word      ``partial_*``          F + n + 4 + c
add, top 14 bits and sticky bit                        ``product_*``          F + n + 5 + c
alignment and rounding decision for FP16               ``rounding_*``         F + n + 6 + c
rounding increment, result shifted into the word       ``out_data``           F + n + 7 + c
=====================================================  =====================  =============

The word is complete at F + n + 14, and the queue takes it at R. The
accumulator stage reads channel c's sum from F + n + 3 + c, the edge after the
sums are final. The leading zeros of the accumulator are counted on its ones'
complement beside the increment that gives the magnitude, and where the two
differ (a magnitude that is a power of two) the shift carries into bit 24,
which adds one to the exponent.

The rescaler keeps no copy of the context. It reads amax at F + n - 2 and
F + n - 1, s_w[c] and the token's zero and non-finite flags at F + n + c, and
the eight scales for the non-finite scale flag at F + n + 3. The last of these
reads, channel 7's at F + n + 7, comes one edge before the next token's
context can be copied, which is no earlier than F + n + 8 because every token
takes at least 16 reads. Tokens of 256 elements back to back meet that bound
exactly. The token's flags travel with each channel from the first scale
stage on: a non-finite token marks every channel as NaN, and a zero token
clears a channel's NaN mark and its sign, so its results are +0. The
non-finite scale flag is raised at F + n + 3 as before and held in the
scheduler until R.

Measuring the latency at the ports
----------------------------------

The testbench sees the last beat's edge E and, with ``res_ready`` held high,
the edge R after which ``res_valid`` rises for that token. Because the back-end
depth is fixed, the quantization latency is

    latency = R - E - n - 15

which is 23 with the engine free and must never exceed 28. The workload run
reports the largest value over its tokens as ``quant_latency_cycles`` and the
mean spacing of results in steady state as ``token_cycles``. The limits are 28
and 64. The lengths run reports its own largest latency the same way, and
there the last-beat hold brings it to exactly 28 when a short token follows a
long one.

Engine, buffers and result slots
--------------------------------

The engine starts a token at the first edge at which three conditions hold:
the token's last beat was at least 17 edges earlier, the previous token's last
activation read has taken place, and a result slot is reserved for it.
Reads of consecutive tokens run back to back, so the multiplier pipeline never
stalls inside a token.

While the token is read, the engine takes its bank and r from the buffer's
descriptor. At the edge that issues the last activation read, one edge before
the read, the descriptor (length, bank, amax, r, zero and non-finite flags) and
the eight scales of the bank are copied into an engine context that travels
with the token through its last weight reads and the rescaler. The buffer and
its descriptor are free for a new token from the read's edge on, so the next
token's first beat can arrive at the edge of that read, five edges before the last weight read and 22 before the
result edge. The copy at the last read rather than at engine start saves a
second context register, and the ports can't tell the two apart: the bank is
in use from the first beat to the last weight read, so its scales can't change
in between.

A buffer is held from a token's first beat to its last activation read, which
is n edges of fill, 16 of close and divide, and n reads, and the next first
beat comes at the edge of the last read, 2n + 15 edges after the first.
Three rotating buffers therefore keep up with one beat per cycle while
3n >= 2n + 15, which holds down to L = 256 with one edge to spare. Because the
fill, the divide and the
reads of different tokens overlap in the three buffers, the 28-cycle bound
doesn't limit throughput at any allowed length.

A result slot is taken at the edge before the first activation read and
returned at the edge after the result is transferred, which is n + 24 cycles
with ``res_ready`` high. At L = 256 that is 40 cycles against a token every 16,
so three slots are in use and the fourth is spare. When ``res_ready`` stays
low, four results wait, the engine stops starting tokens, the buffers fill and
``act_ready`` falls.

Last-beat hold
--------------

A short token that follows a long one would wait for the engine and miss the
latency bound. For example, a token of 1,024 elements has its reads at edges 17
to 80 after its last beat. A token of 256 elements streamed right behind it
has its last beat at edge 16 and could start only at edge 81, so its first
operand would arrive at edge 87, 71 cycles after its last beat.

To avoid this, we hold ``act_ready`` low for a token's last beat while the
engine still has too much work ahead of it. Let W be the number of
activation reads that the tokens ahead still have to issue after the edge at
which the last beat would be transferred. The last beat is taken only when

    W <= 21

The reads ahead run back to back from the next edge on, and the token's own
first read comes no earlier than 17 edges after its last beat, so its first
operand arrives max(23, W + 7) edges after the last beat, at most 28. In the
example the 256-element token's last beat is held until edge 59 of the long
token's count, where W = 21, and its first operand arrives at edge 87, 28
cycles later.

A stream of equal lengths never triggers the rule. Its last beats arrive n
edges apart and the reads of the token ahead end 16 edges after the next last
beat, so W is 16. The rule also never idles the engine, because a held beat is
released as soon as W = 21, when the token's own first read can still follow
the reads ahead directly. The bound holds for every length while ``res_ready``
takes each result as it comes.

The rule counts reads and not result slots, so the block misses the
requirement's 28 cycles when results are held back. A last beat can then be
taken while all four slots are held, and the token waits for a slot as long as
``res_ready`` stays low. In the long-token bench's ``test=held_latency`` six
back-to-back tokens of 416 elements arrive with ``res_ready`` low until 600
cycles after the first beat, and the fifth token's first operand comes 481
cycles after its last beat. This is a listed miss (README, Known limits).


Number rules
============

FP16 is IEEE 754 binary16 and FP32 is binary32. RN16 and RN32 round an exact
value to FP16 or FP32, and every rounding is to nearest, ties to even.

For a token whose elements are all finite:

1. amax is the largest magnitude among the token's elements. Subnormal
   elements count with their value, and -0 counts as zero.
2. r = RN32(127/amax). For amax from 2^-24 to 65504, r lies between 127 x 2^24
   and about 0.0019 and is a normal FP32 number.
3. Each element x becomes q = saturate(RNE(RN32(x * r))), where RNE rounds to
   the nearest integer with ties to even and saturate clamps to [-128, 127].
4. acc_c is the sum over the token of q times the INT4 weight of channel c.
5. s_a = RN32(amax * 0x3C010204), where 0x3C010204 is RN32(1/127).
6. scale_c = RN32(s_a * s_w[c]), with s_w[c] the FP16 scale of channel c in
   the token's bank.
7. result_c = RN16(acc_c * scale_c), the exact product rounded once. Results
   overflow to infinity and underflow gradually. An accumulator of zero is +0,
   so its result is a zero with the sign of the scale.

For example, with amax = 2.0 the divider gives r = 63.5 exactly. The element
1.0 becomes 63.5 and rounds to 64, and -1.0 rounds to -64, both ties going to
the even integer.

Special cases
-------------

The special cases apply in this order, and the first that matches decides
every channel it covers:

===  ======================================  ===================================
#    case                                    results
===  ======================================  ===================================
1    any element is Inf or NaN               all eight channels 0x7E00, and
                                             STATUS.NONFINITE is set
2    otherwise amax is zero                  r = 0, all eight channels 0x0000
3    otherwise scale s_w[c] is Inf or NaN    channel c is 0x7E00
4    otherwise                               the rules above
===  ======================================  ===================================

A token rescaled with a bank that holds a non-finite scale sets
STATUS.NONFINITE in all three of the first cases, including a zero token. A
non-finite token sets NONFINITE at its close as well, so it can set the bit
twice.

The clamp never acts
--------------------

For finite inputs the magnitude of RN32(x * r) stays below 127.5, so q lies in
[-127, 127]. The clamp is built all the same. Its saturation flag is therefore
set only for Inf or NaN elements, and such a token gives 0x7E00 on every
channel whatever its INT8 values, so a fault in the clamp can't be seen at the
ports. The sign-off mutant that holds the flag at 0 is equivalent for finite
inputs and is left as a survivor.

Take amax > 0 and a finite element x with abs(x) <= amax. The quotient
127/amax is a normal FP32 value, so rounding it to nearest changes it by at
most half a unit in the last place, which is a relative error of at most
2^-24. Hence::

    r <= (127/amax) * (1 + 2^-24)

    abs(x) * r <= amax * r <= 127 + 127 * 2^-24 < 127 + 2^-17

In [64, 128) the FP32 numbers are 2^-17 apart, so 127 + 2^-17 is the FP32
number right above 127. Rounding is monotonic and symmetric about zero, so::

    abs(RN32(x * r)) = RN32(abs(x) * r) <= 127 + 2^-17 < 127.5

Rounding to the nearest integer then gives a magnitude of at most 127. When
amax is zero every element is a zero, r = 0, and q = 0. Note that x = amax
always gives q = 127, because amax * r lies within 127 * 2^-24 of 127, and
x = -amax gives -127.

Accumulator headroom
--------------------

With abs(q) <= 127, INT4 weights in [-8, 7] and at most 1,024 elements, an
accumulator reaches at most 1,024 x 127 x 8 = 1,040,384 in magnitude, which is
below 2^20. Even with the clamp's -128 the bound is 2^20. A signed value of 21
bits would do, so the 24-bit accumulator can't overflow, and every sum is exact
in FP32.


Weights and banks
=================

The weight buffer holds two banks. Each bank is two SRAMs of 64 x 256 bits,
half 0 for channels 0 to 3 and half 1 for channels 4 to 7, so one read of a bank
gives 512 bits, which are 16 elements for all eight channels. A bank holds 1,024
weights per channel and eight FP16 scales in registers. The weight chain writes
one 256-bit word per beat, and the beat format, layout and timing are in the
Oise-MXU interface, section Weight chain.

A bank is in use from the first beat of a token that latched it until that
token's last weight read. A chain write to a bank in use is dropped and sets
STATUS.CHAIN_DROP, so the SRAMs never see a read and a write in one cycle and a
token never sees its weights change. Software reloads a bank once its in-use
bit in STATUS is clear.


Fewer columns
=============

``COLUMNS`` = 8 is the shipped value and the only one that meets 128 MACs per
cycle. With 6 or 7 columns the engine reads each token twice. Column c computes
channel c in the first pass and channel c + ``COLUMNS`` in the second, so with
6 columns channels 6 and 7 are computed on columns 0 and 1. The rescaler still
sees eight sums and the results are unchanged, but a token takes 2n cycles. The
last-beat hold counts every read twice, and neither the latency bound nor the
back-end depth applies. A regression at ``COLUMNS`` = 6 checks only the
function.


Clocks, resets and modes
========================

Clocks
------

=============  ========  =========  ===========  ====================================
clock          port      base       1,200 MHz    use
=============  ========  =========  ===========  ====================================
``clk``        clk       938 ps     833 ps       core, every datapath register
``axi_clk``    axi_clk   1,876 ps   1,666 ps     AXI4-Lite slave and its registers
=============  ========  =========  ===========  ====================================

The block has two speed grades on one layout. The base grade runs ``clk`` at
1.0667 GHz, one-eighth of LPDDR5X at 8,533 MT/s, and the 1,200 MHz grade at
one-eighth of 9,600 MT/s. The layout is closed at 833 ps and signed off at
both periods (section Release 1.3). The figures below are given for the base
grade where a period enters them.

``axi_clk`` is divided from the core clock outside the block, and its rising
edges coincide with rising edges of ``clk`` at the pins. Both come from one
source, so paths between them are timed as synchronous single-cycle paths of
938 ps and there is no synchronizer. The parent may skew the two pins by up to
30 ps, so the functional constraints add 30 ps to the setup and hold
uncertainty of paths between ``clk`` and ``axi_clk`` in both directions, giving
58 ps for setup and 40 ps for hold.

We register every AXI input on ``axi_clk`` before the core sees it, because
a direct path into a ``clk`` register would have 938 - 845 - 28 = 65 ps for
logic. The core takes TOKEN_LEN, BANK and a write-1-to-clear request from
``axi_clk`` registers, and the slave reads STATUS through an ``axi_clk`` copy of
the core's bits. A write-1-to-clear reaches the core as a pulse one ``clk``
cycle wide, and a set at the ``clk`` edge at which the clear acts (A + 3 for
a write accepted at A) wins over it.

Core reset
----------

``rst_n`` is registered at the pin, passed through a second stage and then
through regional copies, one per group of units. All three stages are plain
``clk`` flops without reset. The units are reset on the third edge after
``rst_n`` is sampled low and leave reset three edges after it is sampled high
again, so a single low cycle is a full reset. The internal reset is active
while the regional copies are low.

A core reset alone does the following:

- Every port of the core refuses transfers while the internal reset is active.
  ``act_ready``, ``res_valid`` and ``chain_out_valid`` are low and consumed
  chain beats are lost.
- Every token in the block is dropped and the result queue is emptied. No
  result of a dropped token ever appears.
- The accumulators, the scale registers (to +0), the chain register's valid
  bit, the sticky status bits and all control state are cleared.
- The SRAMs keep their contents, so the weights survive but the scales don't.
  A token after a core reset without a scale reload gives zero results.
- The AXI registers keep their values, and the pass-through bus keeps running.

Because STATUS lives in the core, the AXI slave must accept nothing while the
core is in reset. A flag on ``axi_clk``, which has no reset, samples at every
``axi_clk`` edge whether any of the three core stages is low. While it is set,
the slave raises no ready and no new response. The pin register is low after
the edge that samples ``rst_n`` low, and the flag samples it at the next
``axi_clk`` edge, one or two edges later. The flag is therefore up before the
units are reset at the third edge, in either phase of ``axi_clk``. A one-cycle pulse moves through all three stages, one of which
is low at whichever ``axi_clk`` edge follows it, so the flag catches it too.
The flag clears only when all three stages are high again.

AXI reset
---------

``axi_aresetn`` is registered at the pin and passed through one regional copy,
both on ``axi_clk``. An AXI reset alone returns TOKEN_LEN and BANK to their
reset values, withdraws every response that has not been taken, and refuses
transfers while it is active. ``axi_bvalid`` and ``axi_rvalid`` are gated with
the pin register as well as the regional copy, so both are low from the first
edge that samples ``axi_aresetn`` low, as the AXI reset rule asks. The core keeps running. Tokens already accepted
keep the length and bank that they latched at their first beat, and the STATUS
bits, which are core state, are unaffected.

The edges of both resets are in the Oise-MXU interface, section Resets.

Modes
-----

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, both clocks
run at 100 MHz (10 ns) and ``scan_en`` is 1 by case analysis. The block has
full scan with 16 chains, which are stitched by location after placement. The
``axi_clk`` flops are on a chain of their own. Each ``scan_out`` bit is gated
with ``scan_en`` so that it stays 0 in ``func``. The flow's constraints leave
``scan_en`` free, so that hold is repaired on shift paths through the clock
gates. Only the sign-off modes set it by case analysis.


Sizes and margins
=================

Area
----

The figures below are the planning estimate. The outline is fixed from the
area that synthesis measures at RTL freeze.

===========================================  ========  =========
item                                         count     um2
===========================================  ========  =========
flops with their scan multiplexers           9,000     3,240
hold and repair buffers                      6,000     420
other logic                                  35,000    3,340
standard cells                               50,000    7,000
SRAM macros, 33.25 x 46.8 um                 7         10,890
cells and macros                                       17,890
===========================================  ========  =========

At 53% starting utilization the core is 17,890 / 0.53 = 33,750 um2. With north
and south edges 1.6 times the east and west edges, the height is
sqrt(33,750 / 1.6) = 145 um and the width 232 um.

The hold and repair buffers cover what the hold plan below leaves to repair.
That is the rest of the hold at the 1,848 SRAM input pins (264 on each macro),
the crossing registers at FF with a minimum port delay of zero, and scan shift,
which adds about 800 buffers per 2,900 flops.

RTL freeze
----------

The RTL was frozen at commit ``dfbb06b``. Synthesis of the frozen RTL gives
39,834 standard cells (6,356 um2 with the scan flops swapped in) and the seven
SRAMs take 10,893 um2. At 53% starting utilization and 1.6 : 1, rounded to the
row and track grid, the frozen outline is:

=======================  ==================
item                     value
=======================  ==================
die                      231.552 x 144.72 um
core                     229.392 x 142.56 um
starting utilization     52.8%
=======================  ==================

The core is under 144 um tall, so A2 stands east of the act logic and faces
west. The layout flow takes the die from ``DIE_WIDTH`` and ``DIE_HEIGHT``,
which hold these values. From the freeze on, an RTL change needs a reason from
a report, a review or a failing test, and the bench's line and branch coverage
(90% each) runs in CI.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The changes below were made after ``dfbb06b``. The RTL was frozen again at
``8af8dc6``, the last of them, and the block was laid out again from it.

=================================  ================================================
change                             reason
=================================  ================================================
RTL assertions armed by reset      gate-level simulation of the pair from all
                                   ones: the activation buffer's collision
                                   assertion fired before the internal reset had
                                   acted
divider handshake assertion        the sign-off mutant that holds the divider's
                                   ``busy`` at 1 survived every bench run
registered-ready result port,      the check of the block's Liberty models against
act_valid and AXI valid inputs     full extraction in release run r1:
on few register pins               ``res_ready`` setup differed by 14.1 ps,
                                   against 5 ps
=================================  ================================================

Assertions. Every register of a gate-level run can start at any value, so the
collision assertions in ``mxu_act_buf`` and ``mxu_weight_buf`` and the queue
overflow assertion in ``mxu_result_out`` checked state that no reset had set
yet. Each is now armed at the first edge that samples its unit's internal
reset low, and stays armed through every later reset of either domain. It is
not checked while that reset is low, as before. The arming flag is a
simulation variable outside synthesis with a declaration initializer of 0.
The sign-off command's start-state fill covers only variables without an
initializer, and Verilator applies a declaration initializer at time 0 over
its own random start values, so the flag can't start armed there. The
four-state simulator also applies it at time 0, before the first edge.
Because the flag is never cleared, a
later reset can't disarm it. ``make check-assertions`` forces each hazard in a
copy of the RTL and requires its assertion to fire.

The divider's ``busy`` has no load outside ``mxu_recip``, and held at 1 it only
repeats ``done`` with the same r, so no port can show it. An assertion now
requires ``busy`` to be high for exactly the 14 cycles of a division after each
start, with a new start beginning the count again. It fires on a copy of the
RTL whose ``busy`` stays high after the pack cycle
(``make check-assertions``). The sign-off command builds its mutants from the
RTL as Yosys reads it, with assertions ignored, so it can't see this check.
Its bench run on the RTL of ``8af8dc6`` (``make bench``) drew the same fault
as control mutant 97, the constant of ``busy <= 1'b0`` inverted, and all ten
runs passed on it. It stays a survivor beside the clamp's. That run caught 29
of 30 mutants overall and 19 of 20 in control logic.

Port cones. A port of an arrayable macro should reach one register, or a few
registers next to its pin, because the Liberty model of a port path through a
buffer tree drifts from extraction. At the freeze ``res_ready`` reached 140
register pins through 366 gates, ``act_valid`` 66, ``axi_wvalid`` 40,
``axi_awvalid`` 12 and ``axi_arvalid`` 10 (in the synthesized netlist). We
changed three places:

- The result port has two output registers, and a registered select presents
  one of them on ``res_data``. A transfer only clears the presented register's
  valid bit and moves the select, and free registers are refilled from the
  queue or the rescaler on the next edge from registered state. The queue
  behind them has two entries, so the four slots are unchanged. The port
  reports a transfer to the slot counter one edge later, so a slot is freed at
  T + 1 instead of T. With ``res_ready`` high nothing changes at the ports.
  When all four slots were held, the next first activation read comes at
  T + 3 instead of T + 2, and a last beat that the last-beat hold keeps behind
  it moves by one edge too (T + 13 instead of T + 12 in the example of the
  Oise-MXU interface, section Result port). We changed the text rather than
  the RTL.
  The edge is lost only while results wait at the port, so throughput with
  ``res_ready`` high is unchanged, and taking it back would feed the port's
  transfer into the engine's start decision within the same cycle, which is
  already the latest signal of the scheduler.
- ``act_valid`` reaches the beat counter's clock gate, the input register's
  valid bit and the bank-use flags of the first beat. The buffer states, the
  descriptors, the token settings, the fill pointer, the wait timer and the
  reads ahead now take the first and last beat from the input register, one
  edge later. ``act_ready`` picks between the two registered availabilities of
  the fill buffer with that registered last beat, and bank use and BUSY cover
  the edge between with the registered first beat. The cycle behaviour at the
  ports is unchanged.
- The AXI slave captures address, data and strobes on clocks gated by their
  handshakes, so each valid reaches one clock gate and a few control flops.

``make check-port-fanout`` fails when an input other than the clocks and
``scan_en`` reaches more than 8 register or clock-gate pins, and lists the
outputs that are more than one gate from their registers. The check on the
synthesized netlists of the frozen and the changed RTL gives these largest
input cones:

===============  ================  ==================
port             pins at freeze    pins after change
===============  ================  ==================
``res_ready``    140               7
``act_valid``    66                4
``axi_wvalid``   40                5
``axi_awvalid``  12                5
``axi_arvalid``  10                3
===============  ================  ==================

The output side lost a little. ``res_data`` is now a multiplexer behind four
copies of the select, each driving 32 bits through a buffer, where it came
straight from registers before, and ``act_ready`` has one more gate for the
fill availability it picks. These port paths must be checked again in the
block's Liberty models after the next layout. From release 1.3 on, all three
outputs come straight from registers again (section Port budgets).

Synthesis of the changed RTL (``make synth`` on ``8af8dc6``) gives 39,114
cells, 720 fewer than at the freeze. The result queue and output registers
come out as 512 data flops behind four clock gates and 15 control flops, with
no latch, and the netlist is proved equal to the RTL (``make equiv``).

Pins
----

The block has 3,143 signal ports. The 1,310 chain and pass-through inputs leave
the north edge on M5 (48 nm pitch) and M7 (64 nm pitch) from about x = 40 um
eastward. Those 192 um hold about 4,000 M5 and 3,000 M7 tracks, so the pins use
about 19% of them. The outputs leave the south edge at the same x and layer.

Every west and east pin is on M4. Its pitch of 48 nm goes exactly 3,015 times
into the die height of 144.72 um, so in a stack of instances every pin on
those edges stays on one M4 track grid. M6 would not do, because its 64 nm
pitch leaves a quarter pitch over at each instance. The M4 pins stand on the
die edge, 0.2 um deep.

The SRAMs block M1 to M4, so no M4 pin can cross them. A0 and A1 stand against
the west edge from y = 49.5 um to the top of the core, and A2 stands east of
the input logic. The 258 activation pins are therefore spread between
y = 1.7 and 48.8 um, below A1, which is one pin every 3.8 M4 tracks. On the east
edge the 33 scan pins stand between y = 3.1 and 69.3 um, ``axi_clk``, ``clk``
and ``rst_n`` at mid-height (72.0, 72.3 and 72.7 um), and the 229 result and
AXI pins between y = 74.5 and 142.5 um.

The order of every edge is kept in a pin-order file
(``flow/oise_mxu/pin_order.txt``). Each line names an edge, a span, the layers
and a group of ports, and the pin script spreads each group over its span in
the listed order, on free tracks. The south groups follow the north pins
instead of a span. The positions as placed go with the hand-off views.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, with a minimum
delay of zero on every input and output. What is left inside the block is the
period less the budget and the 28 ps setup uncertainty. A register on a port
path may sit up to 25 ps from the mean, which comes out of the same margin.

============================  ========  ========  =============  ==============  ==============
ports                         budget    period    left           after 25 ps     left at 833 ps
============================  ========  ========  =============  ==============  ==============
``chain_*``, ``pt_*``         375 ps    938 ps    535 ps         510 ps          430 ps
``act_*``, ``res_*``,         470 ps    938 ps    440 ps         415 ps          335 ps
``rst_n``, scan in ``func``
``axi_*``                     845 ps    1,876 ps  1,003 ps       978 ps          793 ps
scan in ``shift``             4 ns      10 ns     5,972 ps       5,947 ps        5,972 ps
============================  ========  ========  =============  ==============  ==============

The budgets keep their values in ps at the 1,200 MHz grade, so the last column
(the 833 ps and 1,666 ps periods less the budget and the 28 ps uncertainty)
is what the layout is closed to.

The chain and pass-through ports face an abutted neighbor. The two 535 ps
margins together exceed one cycle, so the block budgets alone don't close the
path between two instances. It closes because each crossing register stands
about 40 um below the north edge, close under its input pin, and its output
runs straight down to the south pin. The abutted path is then one instance
height of wire between two registers. Flat timing of two abutted instances
checks it.

``act_ready``, ``res_valid`` and ``res_data`` each come straight from a
register with no logic after it (``act_ready_port`` in ``mxu_act_in``,
``res_valid_port`` and ``res_data_port`` in ``mxu_result_out``), and the
layout places these registers beside their pins. In the abutted pair these
outputs are timed from their register's own clock arrival through a port
buffer, which can be later than the clock's mean, so a few gates after the
register would not fit at 833 ps.

Each of these registers is loaded with the value that its port must show after
the edge. For ``act_ready`` that is the port reset, the availability of the
buffer that the next beat fills and the last-beat hold, all as they will stand
after the edge. The scheduler forms the availability for both outcomes of the
current beat, with the buffer that a read ending at the edge frees given apart
because that read is known late, and the hold for both outcomes of its issue
decision. ``mxu_act_in`` forms the term for both outcomes of ``act_valid`` and
picks one with the accepted beat. The reset term is the second
reset stage, which the regional copies take one edge later, so the port is low
from the same edge as before. At the last reset edge the fill and hold terms
take their reset values, so ``act_ready`` is high in the first cycle after the
reset.

The result port holds the presented result in ``res_valid_port`` and
``res_data_port`` (with a copy of the valid bit for the queue logic), a
standby result behind it and the two queue entries. A transfer loads the
standby result, or the one arriving on that edge, into the port registers, and
an empty port register is filled as soon as a result is available.
``res_ready`` reaches the data only through the port registers' clock gate
enable. ``res_valid_port`` takes the second reset stage as its reset term, as
``act_ready`` does. ``res_data_port`` is not loaded from the edge at which the
port enters reset (edge e + 2 in the Oise-MXU interface, section Resets) until
the reset ends, so ``res_data`` keeps its value through a reset as it does
between results. Release 1.2 still loaded its output register at e + 2, so a
result of a dropped token could appear on ``res_data`` with ``res_valid`` low.

Clock window
------------

The clock tree is rooted at ``clk`` on the east edge. We aim at 300 ps of
insertion delay at SS, where the 250 to 350 ps window applies at every
register. The same tree gives about 225 ps at TT and 180 ps at FF. Skew stays
within 80 ps. Registers on port paths stay within 25 ps of their clock's mean
at every corner, so the port registers of two abutted neighbors differ by at
most 50 ps, which the wire between them has to cover at FF with a minimum port
delay of zero. The ``axi_clk``
tree is delayed into the same window, so the paths between the two clocks see
little skew.

Hold plan
---------

The SRAM clock pins hang on the register tree about 40 ps ahead of the
registers, at about 260 ps at SS. That covers most of the macro's 50 ps hold on
its 1,848 input pins, which would otherwise need about 9,000 buffers. The
SRAM inputs come straight from registers beside the pins, so the 40 ps they
lose at setup are there to spare, and the read paths gain the 40 ps. The
advance shrinks with the tree at FF, where the rest of the hold is repaired
with buffers.

The chain and pass-through registers stand in a band about 40 um below the
north edge, each under its own pin's x. The 40 um of wire above them and the
105 um below cover most of their hold at FF on both sides of an abutment.

Every input that goes straight to one register (the band and ``act_data``)
has the kit's largest delay cell, HB4xp67, as its port buffer. Its hold check
counts from the early arrival at the budgets' reference register to the late
arrival at its own register, about 38 ps at FF before any wire, and the
buffer gives about 37 ps of that.

Hold repair aims at zero slack after the tree and on global routes, because
the 10 ps hold uncertainty is the margin there. The ECO on extracted wires
keeps 8 ps on every end and pads none that meets it. Flat timing of the
abutted pair can read hold inside a block up to 6 ps worse than the block
alone, and 2 ps more are kept for the sign-off timer, whose cell and wire
delays differ from the flow's by about 1 ps.

IR drop
-------

Static IR drop is held to 3% per rail between the block and its parent, since
their drops add. The block takes 1.0% and the grid that feeds it 2.0%. The
parent's M9 grid takes the larger share because it carries the current of the
whole column from its bumps. Each SRAM counts at 2.5 mW, so the seven macros
draw 17.5 mW per block. The pair of abutted instances is fed at points spaced
like the tensor core's bumps, so its figure stands for the parent. The parent
may place its bumps anywhere against the column of blocks, so each rail of the
pair is fed at the alignment that is worst for it, with the blocks' centre
line midway between two bump columns and one block's centre midway between two
of the rail's bump rows. The drop solver takes each block's current on its
centre line, and the block's M8 pins carry it sideways to the bumps, so the
pins are 1.7 um wide every 5.4 um, the most that the deck's spacing and width
rules allow at that pitch.


Floorplan
=========

::

            north: chain_in_*, pt_in on M5 and M7, from about x = 40 um eastward
    +------+----------+----------------------------------------------+--------+
    |  A0  | act in   | chain and pass-through registers, 40 um down | AXI    |
    |   >  | amax     +----------+-----------------------+-----------+ slave  |
    |      | divider  | columns  | operands to 4 to 7    | columns   |        |
    +------+ quant    | 0 to 3   +-----------+-----------+ 4 to 7    | result |
    |  A1  |          |          | W b0 h0 < | > W b0 h1 |           | queue  |
    |   >  |          |          |           |           |           |        |
    +------+          |          +-----------+-----------+           | clock  |
    |  A2  |          |          | W b1 h0 < | > W b1 h1 |           | entry  |
    |   >  |          |          |           |           | rescaler  |        |
    +------+----------+----------+-----------+-----------+-----------+--------+
            south: chain_out_*, pt_out at the same x and layer
    west: act_*                  east: res_*, axi_*, clk, axi_clk, rst_n, scan_*

    > and < mark the side of each SRAM that carries its pins

The three activation SRAMs stand flush against the west edge, mirrored so that
their pins face east into the input and quantizer logic. Stacked, they are
140.4 um tall. If the frozen core is under 144 um tall, A2 moves east of the
input logic with its pins facing west instead.

The four weight SRAMs form a central block of two back-to-back pairs against
the south edge, 66.5 um wide and 93.6 um tall. Half 0 faces west into columns 0
to 3 and half 1 faces east into columns 4 to 7, with the bank multiplexer next
to the pins. The operands for columns 4 to 7 pass north of that block. Nothing
else is placed in the channels between macros.

The chain and pass-through registers stand in the band below the north edge
described under the hold plan. The rescaler, the result queue, the AXI slave
and the clock entry are at the east edge, where their ports are.

Routing
-------

Signals route on M1 to M7, with pins on M4 to M7. Pins on the north and south
edges are on M5 and M7, and pins on the west and east edges are on M4 only.
M8 carries only the supply.

Power grid
----------

The standard-cell rows have VDD and VSS rails on M1 and M2. Straps run on M5
and M6, with coarser straps on M7. The SRAMs have their supply pins on M4, and
the M5 straps run across them to reach those pins. The block's VDD and VSS pins
are M8 straps, which the parent's M9 grid joins from above. The strap pitches
follow from the 1.0% drop budget and are set in the power grid script.


Release 1.1
===========

Release 1.1 adds one bit to STATUS. Bit 2, DONE, is set at the edge at which
a result is transferred on the result port. Like NONFINITE it is cleared by a
write of 1 or a core reset, and a set in the clearing cycle wins. Its edges
and the read rule are in the Oise-MXU interface, section AXI timing. Nothing
else of the function, the ports or the register map changes, and release 1.0
reads bit 2 as 0.

Release 1.1 was made as a metal-only ECO on a routed base, the RTL of release
1.0 laid out with the spare cells below. Its RTL, bench and model changes were
patches applied to a copy of the frozen sources, and the change rewired 26
spare cells with new wires and vias only. That build, its patches and its own
sign-off configuration stay at the release's commit (``3c6443a``), where
``make signoff`` rebuilds the base, the changed block and the pair.

From release 1.2 on, DONE is part of the RTL. It touches three modules:

==================  ===========================================================
module              change
==================  ===========================================================
``oise_mxu``        the transfer on the result port (``res_valid`` and
                    ``res_ready`` high) goes to ``mxu_ctrl``, and DONE to the
                    slave
``mxu_ctrl``        the DONE flop beside NONFINITE and CHAIN_DROP, with its own
                    bit of the write-1-to-clear request
``mxu_axi_regs``    a third write-1-to-clear request bit, an ``axi_clk`` copy of
                    DONE, and a read data flop of its own for bit 2
==================  ===========================================================

DONE has a read data flop of its own rather than a wider read register, as in
the ECO. The flop is loaded with the other read data flops and, like every
read data bit, reaches ``axi_rdata`` only while ``axi_rvalid`` is high.

Spare cells
-----------

A late change to this block is most likely a status or control bit of the
register map, or a corrected condition inside one unit. DONE shows what the
first kind costs. It needs three ``axi_clk`` flops (the clear request, the
copy and the read data), two ``clk`` flops (the bit and the edge detect of its
clear), about a dozen inverters and two-input gates, and a delay cell for the
crossing from ``w1c_req[2]`` to ``w1c_seen[2]``, which missed hold at FF by
12 ps with one inverter alone. A corrected condition needs a few gates and at
most two flops, close to the unit's own logic, because a spare more than about
50 um away adds wire that the timing of a unit at 938 ps can't spare.

The spares therefore come in groups of the same mix, spread over each unit's
region. Each group holds:

==================  =====  ==========================================================
cell                count  use
==================  =====  ==========================================================
``INVx1``           3      polarity, mostly of the flops' QN outputs
``NAND2x1``         2      terms of a condition
``NOR2x1``          2      terms of a condition, a gate of an output
``AND2x2``          2      terms of a condition
``OR2x2``           1      a set or a merge
``AOI21x1``         1      a set-or-keep term of a sticky bit
``OAI21x1``         1      the same with the other polarity
``AO22x1``          1      a 2:1 mux with one inverter (the kit has no mux cell)
``BUFx2``           1      a long wire, or hold with the delay cell
``HB1xp67``         1      hold on a short path, such as a crossing
``SDFHx1``          2      flops on ``clk``; the AXI slave's groups hold three on
                           ``axi_clk`` and one on ``clk`` instead
``TIELOx1``         4      ties, each for up to ten spare inputs
==================  =====  ==========================================================

There are 16 groups. The activation path (``u_act_in``, ``u_act_buf`` and
``u_quant``, about 2,000 cells) and the MAC columns get four each, and the
rescaler (``u_rescale`` and ``u_recip``), the result port, the AXI slave and
the control unit get two each. Only the two AXI slave groups hold ``axi_clk``
flops (three each) and each holds one AO22, so the register side of a change
like DONE fits twice, and once more after DONE. In all this makes 276 spare cells (240
gates and 36 flops, 30 on ``clk`` and 6 on ``axi_clk``) and 64 ties, 0.6% of
the block's cells and 33.0 um2 of cell area (0.5%), 35.8 um2 with the ties.

The places are found by query. After the first global placement the flow
takes each region's placed cells, cuts them into columns of equal count by x
and each column into parts of equal count by y, and puts a group at the median
cell of each part, so the groups follow the unit's own density. Global
placement then spreads cells that carry no timing, so the spares are put back
at their points before legalization. Every gate and tie is marked
``dont_touch``, so that repair neither sizes nor removes them. The flops stay
free, because the tree builder stops on a ``dont_touch`` flop. Their clock pins
hang on the clock port's net before the tree is built, so they sit on ungated
leaves, and their data inputs are tied low.

The spare flops are scan flops on the chains, stitched with the others by clock
branch and location. The block has full scan, and a spare that a change brings
into use then stays on its chain, with no new stitching, which a metal-only
change could make only by rewiring the chains. An unused spare shifts a
constant 0, and the chains are 36 flops longer in all. The floorplan check
counts the groups of each region and their mix, and checks that each spare
stands among the cells of its region, that its inputs are tied and that its
flops are on their clock.

The ECO of release 1.1 took, for each side of the change, the group nearest
to the signals that side reads. DONE used 26 cells of four groups, 13 of one
AXI slave group and 10 of one result port group among them. In release 1.2
DONE is synthesized with the rest of the RTL, so all 276 spares are free again.


Release 1.2
===========

Release 1.2 keeps the function of release 1.1, DONE included, and takes power
out of the block at its causes. It is laid out again from RTL with the same
spare cell groups. Each change below comes from the split of release 1.1's
power on the workload at TT by unit and by cell class (record 015), and the
benches of release 1.1 check the function unchanged.

SRAM clock gates
----------------

The SRAM abstract charges 1.345 pJ to the macro's clock pin at both clock
edges, whether ``ce_in`` is high or not. That is 2.87 mW a macro at 938 ps, or
20.1 mW for the seven. In the workload about three macros are idle at any
time: each activation buffer is written for 64 cycles and read for 64 in
every 192, and the two macros of the bank not in use are never read. Gating
the clock of an idle macro should save about 8.6 mW at TT, less the seven
gates. The figure rests on the typical-only abstract and is an estimate, and
the abstract is the only source for the macro's clock energy with ``ce_in``
low.

Each ``mxu_sram_64x256`` therefore holds a ``mxu_clock_gate`` ahead of its
macro's clock pin, enabled by the macro's own chip enable. The gate passes
exactly the edges before which ``ce`` is high, which are the edges at which
the macro of release 1.1 read or wrote, so every access happens at the same
edge as before and no other edge reaches the macro. ``ce_in`` stays connected.

===================  =======================================================
module               change
===================  =======================================================
``mxu_sram_64x256``  the gate ahead of the macro's clock pin, enable ``ce``,
                     and a new input ``test_enable``
``mxu_act_buf``      ``scan_en`` to each wrapper's ``test_enable``
``mxu_weight_buf``   the same
===================  =======================================================

The kit's gate is of the latch, posedge, precontrol kind: the latch takes
ENA or SE while CLK is low, so a change of ``scan_en`` reaches the macro's
clock only at the next rising edge and never cuts a pulse short.

Enable timing. ``ce`` must settle before the rising edge at the gate's clock
input, the gate's own setup ahead of it. Its sources are the same registers
as before: the input register's valid bit and the engine's read tag in the
activation buffer, and in the weight buffer the write stage, the read request,
the bank-use flags of the drop rule and the regional reset copy. The gate's
clock input arrives one gate delay, about 30 ps at SS and 15 ps at FF by the
kit's tables at the macro pin's load, before the macro's pin, so every ``ce``
path loses about 30 ps against release 1.1. The sign-off timing of the seven enable pins in ``func`` at SS
and FF is given in the release record next to release 1.1's ``ce_in`` slack.

Clock tree. The 250 to 350 ps window and the 80 ps skew apply to the clock
pins of registers. Clock gates and SRAMs are not counted, as in release 1.1,
because they stand upstream of registers or on purpose ahead of them. The gate
ahead of a macro takes the place of the macro's clock pin: it is taken off
the clock net before the tree is built and hung on the register tree
afterwards, and the arrival that the flow aims at is that of the macro's pin
behind the gate, 40 ps ahead of the registers' mean at SS (Hold plan). The
gate's own clock input then arrives about 70 ps ahead of the mean. The clock
tree report gives both arrivals for each SRAM at SS and FF.

Scan. In ``shift`` the test enable opens every gate, so the macros are clocked
in shift as in release 1.1. The SRAMs are not on the chains and their contents
after a shift are not defined. The gate's latch is not a scan cell.

Resets. Since the gate passes exactly the edges at which the macro of release
1.1 accessed it, each reset alone acts on the SRAMs as it did there (section
Core reset, and the Oise-MXU interface, section Resets). A chain beat
consumed at edge e before a core reset is still written at e + 2 and later
ones are lost. An activation beat accepted at e + 2, the last that the port
takes, is still written at e + 3, in the first cycle of the internal reset, as
in release 1.1. Its token is dropped, so the write changes no result.

First access after an idle stretch. The enable is taken in the low phase
before the access edge, so the access's own edge passes the gate and there is
no extra cycle.

Check. Each wrapper holds a simulation check that the macro's clock rises at
exactly the edges before which ``ce`` or ``test_enable`` is high. A gate held
open changes no port, so no functional bench would see it, and the sign-off
command's mutants are drawn from the RTL without our checks. ``make
check-assertions`` runs the workload on a copy whose gate is held open and
requires the check to fire.

Activation input register
-------------------------

The input register copies ``act_data`` at every edge, so that the port sees
one flop per bit and no enable. In the workload ``act_valid`` is high in 77%
of the cycles, and in the others the bench drives random data, which the
register copies on to the write data of all three activation SRAMs and into
the magnitude tree. The drivers of that write data, from the register's
outputs to the 768 ``wd_in`` pins, draw about 1.5 mW (record 018 found them
to be the hottest spot of the block's IR drop as well).

Clocking the register's 256 data flops through the beat counter's clock gate,
whose enable is the accepted beat or the internal reset, would hold the data
between beats and still leave the port one flop per bit with no enable. It was
reviewed (R35 to R39 in the review table), made and measured (record 019):
it took 0.51 mW out of the logic, but the synthesis of the changed RTL came
out 74 um2 larger in logic that the change does not touch, and the routed
block missed the cell area goal of 7,054 um2 by 10.7 um2, and by 36.7 um2 with
the larger clock buffers. The logic goal is missed with or without the
change, and the area goal is met only without it, so the change was not
kept. The register copies ``act_data`` at every edge as before.

Clock tree buffers
------------------

The tree is built of BUFx4 and BUFx8 with a BUFx12f root. With BUFx12f and
BUFx16f in the builder's list as well, the large buffers' own internal power
made the tree 0.22 mW dearer on the workload, and the skew that they bought
is far inside the 80 ps limit.

Power goals
-----------

The block's configuration holds release 1.2's goals beside the locked limits:
logic power on the workload at TT (``power_mw - macro_power_mw``) of at most
29.1 mW, 10% under release 1.1's 32.4 mW, and cell area of at most release
1.1's 7,054 um2. The macros' part of the total is recorded on its own, as an
estimate. Every other limit and target of release 1.1 still holds, and the
spare cells stay as they were.

The logic goal is missed. The register band and its port buffers draw about
8 mW that the interface fixes: the bench drives random data on every
``pt_in`` and ``chain_in`` field in every cycle and requires the copy one
cycle later, and each bit crosses the full height of the block. Most of the
rest is the engine's datapath and pipeline registers, which the workload
keeps busy. The attempts, each from a line of the breakdown (the SRAM clock
gates, power recovery by sizing, the clock tree's buffers and the gated
activation input register), took the logic only from 32.4 to 32.2 mW within
the area goal, and 31.6 mW beyond it. The goal stays on the pending list with
its best figure and this cause.

Release 1.3
===========

Release 1.3 adds a 1,200 MHz speed grade for a product that pairs the tensor
core with LPDDR5X at 9,600 MT/s: ``clk`` at 833 ps and ``axi_clk`` at
1,666 ps, still divided from it. The function, the ports, the pins, the
outline, the floorplan and every cycle that a port can see stay those of
release 1.2. There is one layout of each level, closed at 833 ps, and it is
signed off twice: as ``oise_mxu`` and ``mxu_pair`` against the base limits at
938 ps, and as ``oise_mxu_1200`` and ``mxu_pair_1200`` against the grade's
limits at 833 ps. The port budgets keep their values in ps, so a register to
register stage loses 105 ps and the time left inside the block on each port
path shrinks by the same amount (section Port budgets).

Retiming
--------

At 833 ps release 1.2's netlist failed in the quantizer's product, the
rescaler's products, the MAC columns' first stage, the divider and, in the
abutted pair, on ``act_ready`` and the result port (record 021). The same RTL
closed at 833 ps only with 32.7% of its cells in SLVT, beyond the 28% limit
(run b1, record 022). Each failing stage was therefore fixed by moving logic
between the registers it already had, and every edge of the tables above is
unchanged:

=====================  ======================================================
unit                   change
=====================  ======================================================
``mxu_quant``          the product leaves stage 2 in carry-save form, stage 3
                       completes the add with the FP32 rounding folded into a
                       carry and a sticky bit, and the alignment to the
                       integer point moves to stage 4 (section Quantizer
                       stages)
``mxu_rescale``        the channel scales are formed from the engine context
                       ahead of the column sums, and the accumulator product
                       is split into a carry-save stage and an add (section
                       Rescaler)
``mxu_mac_column``     the first stage adds four groups of four products
                       instead of two groups of eight, and the second stage
                       adds the four group sums
``mxu_recip``          one radix-4 step a cycle in place of two binary steps
``mxu_act_in``,        ``act_ready``, ``res_valid`` and ``res_data`` come
``mxu_result_out``     straight from registers placed at their pins (section
                       Port budgets)
``mxu_ctrl``           the engine's read count adds in parallel, and the
                       non-finite close flag is taken from the exponents
=====================  ======================================================

The only port difference from release 1.2 is intended. Release 1.2 could load
a dropped token's result into ``res_data`` at a core reset while ``res_valid``
stayed low, and the result port of release 1.3 takes no load from the edge at
which it enters reset, as the Oise-MXU interface requires. ``make
check-lockstep`` runs release 1.2's RTL (commit ``c465c83``, taken from git
with its modules renamed) beside the current RTL on one random stimulus, with
core and AXI resets of one to four cycles, some of them aimed at a held last
beat or a result entering the queue, and compares every output at every edge.
It compares ``res_data`` only while ``res_valid`` is high and checks on the
current RTL alone that ``res_data`` holds between results.

Layout
------

The outline, pins, macro positions, power grid, clock structure, scan chains
and spare groups are those of release 1.2. Four changes come from reports:

- The layout constraints cut setup from ``scan_en``, which both sign-off modes
  hold constant. Its fan-out to about 3,000 scan enables missed by 55 ps after
  placement (record 021) and would only have grown a buffer tree.
- The port cell of ``rst_n`` stands at its pin, as the scan ports' buffers do,
  because its delay cell had moved 94 um inwards and the Liberty model missed
  its setup arc by 4.75 ps (record 022).
- The registers of ``act_ready``, ``res_valid`` and ``res_data`` stand at their
  pins with their inverters and port buffers.
- The pair's own nets are routed before its constraints are read, so the
  pair's layout no longer depends on the latency table measured on it, and
  the table settles in one step.

The retimed RTL synthesizes to 6,937 um2 of cells, where release 1.2's gave
6,266 um2, so the frozen outline starts at 54.5% utilization in place of
52.5%. The floorplan check expects 54.5%, within one point.

Goals
-----

Release 1.3 replaces release 1.2's goals. Both block configurations hold the
cell area at 7,710 um2, 10% above release 1.2's 7,009 um2, so that the base
passes wherever the grade does. Logic power (``power_mw`` less the SRAMs) on
the workload at TT is held at 35.4 mW at 938 ps, 10% above release 1.2's
32.15 mW, and at 39.9 mW at 833 ps, the same energy per cycle. Each grade's
bench runs at its own period, so its power run is at that period too. The
SRAMs' part rests on the typical-only abstract and is recorded on its own as
an estimate. Release 1.2's own goal of 29.1 mW stays recorded against that
release.

Release 1.4
===========

Release 1.4 adds a compact derivative of the block for a tensor core that runs
at 1,200 MHz and gives each of its 16 instances less room. The derivative is
release 1.3's block in a smaller outline. Its RTL, function, ports, pin order
on every edge and every cycle that a port can see are those of release 1.3,
and the locked testbench holds them. It is signed off at the 1,200 MHz grade
only, as ``oise_mxu_compact_1200``, and two instances abutted north to south
as ``mxu_pair_compact_1200``. Release 1.3's outline is still built and signed
off at both grades under its four configurations (``oise_mxu``,
``mxu_pair``, ``oise_mxu_1200`` and ``mxu_pair_1200``).

The layout flow builds either outline from the same netlist and scripts.
``OUTLINE=base`` selects release 1.3's outline and ``OUTLINE=compact`` the
derivative's, each in a separate build folder, and the layout and its checks
take these settings from the outline:

================================  ====================  ====================
setting                           release 1.3           release 1.4
================================  ====================  ====================
die                               231.552 x 144.72 um   203.904 x 127.44 um
pin order file                    ``pin_order.txt``     ``pin_order_compact.txt``
M5 and M6 strap pitch             5.4 um                4.32 um
band centre below the north edge  40 um                 28 um
placement density target          0.60                  0.68
starting utilization              54.5%                 70.5%
================================  ====================  ====================

The derivative's first complete layout is run k1, laid out through routing,
the ECO and the GDS merge. Figures measured on it name the run, and figures of
release 1.3 come from its release run r9. This section gives one figure of
the sign-off command on k1, the hold of the clock crossing, and the release
record gives the others.

Outline
-------

The outline keeps the shape of release 1.3's. The north and south edges are
1.6 times the east and west edges, the die height is a multiple of 2.16 um,
the common pitch of rows and M4 tracks, and the core is inset by 1.08 um on
every side. The derivative may take at most 80% of release 1.3's die area,
0.8 x 33,510.2 = 26,808.2 um2, and the largest outline of this shape within
that area is 59 steps of 2.16 um tall:

===========================  ====================  ====================
item                         release 1.3           release 1.4
===========================  ====================  ====================
die                          231.552 x 144.72 um   203.904 x 127.44 um
die area                     33,510.2 um2          25,985.5 um2 (77.5%)
core                         229.392 x 142.56 um   201.744 x 125.28 um
core area                    32,702.1 um2          25,274.5 um2
core less the SRAMs          21,809.4 um2          14,381.8 um2
===========================  ====================  ====================

One step more, 207.36 x 129.6 um, would take 26,873.9 um2, which is over 80%.
The core width of 201.744 um is a whole number of sites (3,736).

The tensor core places its 16 instances at this pitch, so the outline is
fixed by the instance pitch rather than derived from a utilization. The
sign-off configuration locks it as an exact
die area of 25,985.4 to 25,985.7 um2. It carries release 1.3's goals for the
grade as well, a cell area of at most 7,710 um2 and logic power on the
workload at TT of at most 39.9 mW at 833 ps.

Starting utilization counts cells and SRAMs over the core. The floorplan
record of run k1 gives 6,937.0 um2 of cells and 10,892.7 um2 of SRAMs in
25,274.5 um2 of core, 70.54%, where release 1.3's outline starts at 54.52%
(r9). The 53% from which release 1.3's outline was derived (section Area)
belongs to that outline alone. No outline within 80% of release 1.3's die
area could reach it, because the cells and SRAMs need 17,829.7 / 0.53 =
33,641 um2 of core at 53%. The floorplan check and the cell check read each
outline's starting utilization from its settings in the table above and hold
the layout to it within one point, 54.5% and 70.5%.

Macros
------

The data flow and the edges are those of release 1.3 (section Floorplan). The
weight chain and the pass-through bus enter at the north edge and leave at the
south edge, the activation stream enters at the west edge, and results and
AXI4-Lite are on the east edge. In a core of 125.28 um height the macros
stand as follows:

::

             north: chain_in_*, pt_in on M5 and M7, x = 40 to 201.8 um
    +-------+------------------------------------------------------------+
    |  A0   | act in, amax,      | columns,         | rescaler, result   |
    |   >   | divider            | weight buffer    | queue, AXI slave   |
    |       +------------------------------------------------------------+
    |       | chain and pass-through registers, 28 um down               |
    +-------+ quantizer     +---------------------------+                |
    |  A1   |               | W b0 h0 <   |   > W b0 h1 | columns        |
    |   >   |               |             |             | 4 to 7         |
    |       +------+        +---------------------------+                |
    +-------+      |columns | W b1 h0 <   |   > W b1 h1 | clock          |
    | act   |  A2  | 0 to 3 |             |             | entry          |
    | in    |  <   |        |             |             |                |
    +-------+------+--------+-------------+-------------+----------------+
             south: chain_out_*, pt_out at the same x and layer
    west: act_* below A1          east: res_*, axi_*, clk, axi_clk, rst_n, scan_*

    > and < mark the side of each SRAM that carries its pins

A0 and A1 are stacked flush against the west edge from the top of the core,
94.08 um with the 0.48 um gap between them, and mirrored so that their pins
face east into the input and quantizer logic. A2 stands at the south edge
east of the input logic with its pins facing west, as in release 1.3. The four
weight SRAMs form two back-to-back stacked pairs against the south edge, bank
0 on top. Half 0 faces west into columns 0 to 3 and half 1 east into columns 4
to 7, with the bank multiplexer next to the pins. The spine between the
halves is centred between A2's east edge (87.628 um) and the core's east edge
(202.824 um), at x = 145.206 um on the site grid. The lower left corners
below are those of run k1's floorplan record:

========  ===========  ===================  ====================
SRAM      orientation  corner x, y (um)     pins face
========  ===========  ===================  ====================
A0        MY           1.080, 79.536        east
A1        MY           1.080, 32.256        east
A2        R0           54.378, 1.104        west
b0 h0     R0           111.956, 48.384      west, columns 0 to 3
b0 h1     MY           145.206, 48.384      east, columns 4 to 7
b1 h0     R0           111.956, 1.104       west, columns 0 to 3
b1 h1     MY           145.206, 1.104       east, columns 4 to 7
========  ===========  ===================  ====================

Against release 1.3, A0 and A1 move down with the top of the core, A2 stays
where it was, and the weight stack moves west with its spine, from
x = 159.030 um to 145.206 um. The weight stack is 66.5 um wide and 94.08 um
tall, and its halo ends 96.26 um above the die's south edge. The logic
therefore has these strips, measured between halos and the core's edges:

==========================================  ============  ============
strip                                       release 1.3   release 1.4
==========================================  ============  ============
above the weight stack (band, logic)        47.4 um       30.1 um
between A2 and the stack (columns 0 to 3)   32.2 um       18.3 um
east of the stack (columns 4 to 7, ports)   35.2 um       21.4 um
below A1 (input logic, activation pins)     47.4 um       30.1 um
==========================================  ============  ============

A row of four weight SRAMs does not fit. Four are 133 um wide, 139 um with
the halos at both ends, and only 115.2 um lie between A2's east edge and the
core's east edge. Stacked pairs keep the bank multiplexer at a spine, as in
release 1.3, and leave columns on both sides of it.

Run k1 placed and routed the stacked pairs at 833 ps. Against release 1.3's
floorplan in r9 it is better after placement and by the router's count,
worse after the clock tree and on our congestion map, and both close on the
global routes:

==================================================  ==================  ==================
figure                                              r9                  k1
==================================================  ==================  ==================
setup at SS after placement, worst and total        -90.0, -278.0 ps    -65.7, -98.7 ps
setup at SS after the clock tree, worst and total   -36.3, -258.9 ps    -51.1, -1,473.6 ps
gcell edges over the router's capacity              111                 69
gcell edges over all their tracks (our map)         77                  227
detailed routing violations                         0                   0
setup at SS after the ECO                           +15.4 ps            +16.0 ps
==================================================  ==================  ==================

After placement, with ideal clocks, the worst endpoint of both runs is the
register of ``act_ready`` behind ``act_valid``. The worst MAC column endpoint
stands at -7.9 ps in k1 and -24.9 ps in r9. After the tree the worst path in
both runs goes from the weight read registers to a column's ``group_sum``, and
repair on the global routes closes both. The router counts fewer edges over
its capacity in k1, all of them with free tracks. Our congestion map, which
divides the same global routes into 0.57 um cells, finds more edges over all
their tracks in k1 (62 on M3, 79 on M4, 38 on M5 and 48 on M7) than in r9 (77,
all on M4). The map of r9 was drawn from its global routes with the same
script for this comparison. In k1 the M4 edges lie at the SRAMs' pin faces,
as in r9, and every edge on M3, M5 and M7 lies east of x = 200 um between
y = 20 and 70 um. That is where the easternmost pass-through bits, whose pins
end 1 um from the core's east edge, run down through the scan, clock and
result port logic of the east strip. The detailed router left no violation
in either run.

k1's cells take 7,644.1 um2 by the cell area goal's definition (taps and
fill left out), 66 um2 under the 7,710 um2 goal, with 9.9% of them in SLVT.
In r9 the sign-off command gave 7,641.9 um2 and our cell check 13.3% SLVT
(record 023). The k1 figures are counted from its final layout, and the
release record gives the sign-off figures.

Pin spans
---------

The pin order is release 1.3's on every edge, and only the spans follow the
outline. Each south output stands at the x and layer of its north input, so
instances abut, and in run k1 all 1,310 pairs match. North and south pins are
on M5 and M7, west and east pins on M4. The die height of 127.44 um is 2,655
M4 pitches, so the west and east pins of stacked instances stay on one M4
track grid, as in release 1.3 (section Pins).

=====  ================================  =====  ======  =====================  =====================
edge   ports                             pins   layers  release 1.3 span, um   release 1.4 span, um
=====  ================================  =====  ======  =====================  =====================
north  ``chain_in_*``, ``pt_in``         1,310  M5, M7  40.000 to 229.472      40.000 to 201.824
south  ``chain_out_*``, ``pt_out``       1,310  M5, M7  x of the inputs        x of the inputs
west   ``act_*``                         258    M4      1.600 to 48.900        1.600 to 31.200
east   ``scan_*``                        33     M4      2.080 to 70.360        2.080 to 61.720
east   ``axi_clk``, ``clk``, ``rst_n``   3      M4      71.860 to 72.860       63.220 to 64.220
east   ``res_*``, ``axi_*``              229    M4      74.360 to 142.640      65.720 to 125.360
=====  ================================  =====  ======  =====================  =====================

The north span of 161.8 um holds about 3,370 M5 and 2,530 M7 tracks, and the
pins use about 22% of them, against 19% in release 1.3. The activation pins
stand below A1's halo, one every 2.4 M4 tracks in place of 3.8. The clock
entry stays at mid-height on the east edge.

The north span runs to 201.8 um although the vertical overflow of k1's
congestion map lies under its east end (section Macros). Ending it at 197 um
would raise the pin density to 8.4 bits per um, and the router closes the corner
without a violation. These are the pin positions handed to the tensor core.

Register band
-------------

The 1,310 chain and pass-through registers (270 chain and 1,040 pass-through)
stand in a band centred 28 um below the north edge, just above the weight
stack's halo, each under its own pin's x as in release 1.3 (section Hold
plan). The pins span 40.0 to 201.8 um, so 8.1 crossing bits share each um,
against 6.9 over release 1.3's 189.5 um. The band has as many rows as keep
the registers at 60% of its area. The registers need 1,310 x 1.35 = 1,768.5 um
of row over the 161.7 um between the first and the last pin, and
1,768.5 / (0.6 x 161.7) = 18.2 rounds up to 19 rows, where release 1.3's
189.3 um give 15.6 and 16 rows. In run k1 the band runs from y = 96.93 to
102.06 um, 0.67 um above the halo.

Each band input has about 12 um less wire above its register than in release
1.3 (28 um in place of 40 um), and each output about 5 um less below it
(99 um in place of 105 um). That wire covers part of each register's hold at
FF with the zero minimum port delay, and a few ps at these registers cost
many delay cells. Record 007 found that a shift of about 5 ps there cost
about 850 cells. The band's hold is therefore budgeted against release 1.3,
and the band may take no more delay cells than release 1.3's band did in
r9. Our delay cell report gives:

====================================  ==================  ==================
band figure                           r9 (budget)         k1
====================================  ==================  ==================
delay cells                           1,482               1,428
of them port buffers                  1,308               1,307
area                                  143.51 um2          140.43 um2
worst hold slack through them at FF   +7.0 ps             +6.6 ps
====================================  ==================  ==================

Run k1 came in 54 cells and 3.1 um2 under the budget, so the band registers
stay on the clock's mean, as in release 1.3.

A later layout that exceeds the budget has one measure in reserve, the clock.
The 1,040 pass-through registers feed only ``pt_out``, so they can hang on
leaves of their own a few ps ahead of the clock's mean, within the 25 ps that
a port register may stand from its mean (release 1.3's sign-off measured
14.9 ps, record 023). Each ps that this gives their inputs is taken from the
hold at ``pt_out``, which is timed with the zero minimum output delay and
has the 99 um of wire below the band to cover it. The 270 chain registers
stay on the mean, because they also drive the weight buffer's write data, a
register to register path whose hold an earlier clock would reduce.

The room for the advance is taken from k1's routed tree. Its pass-through
registers stand from 10.2 ps ahead of the mean of ``clk`` to 0.6 ps behind
it at SS, so about 14.8 ps of further advance is left within the 25 ps
bound. The advance would be built as a leaf branch with fewer buffer stages
than the others, so it shrinks at FF with the rest of the tree, whose mean
there is about 0.59 of that at SS (171.3 against 290.9 ps after routing).
The bound is judged at every corner, and at FF, where the band needs the
hold, the room is about 8.7 ps. That covers the 3 to 8 ps that the band's
inputs lose with their shorter wire, with little to spare at the top of
that range.

Keep-outs and placement density
-------------------------------

The keep-outs are release 1.3's on both outlines. Every SRAM has a halo of
3 um at its east and west sides, where its pins escape on M4, and of 1.08 um
above and below. A channel under 10 um between two SRAMs is closed, which
closes the 0.48 um gaps in the stacks. Taps stand every 50 um in a row, with
alternate rows shifted by 25 um, and row pieces under 14 um are dropped.

In the derivative A1 and A2 overlap by 15.6 um in height, and their pin
faces look at each other across 20.05 um, which is over the 10 um channel
rule. Less the two 3 um halos, the rows between them are 13.986 um long,
just under the 14 um minimum, so the pocket from y = 31.05 to 49.14 um holds
no rows. It is kept as a routing channel. A1's east face and A2's west face
both escape their pins on M4 into it, and the hottest column of our
congestion map stands at the pin face of A0 and A1. The pocket takes
13.986 x 18.09 = 253 um2 and counts with the keep-outs. In release 1.3 A1
starts above A2's top, at y = 49.536 um, and r9 has rows in its place.

Cell densities are stated over the placeable core, the area of the rows that
the floorplan leaves for cells. The table derives it from the core, and the
rows of k1's and r9's floorplans add up to exactly the figure it gives:

============================================  ==================  ==================
figure                                        r9                  k1
============================================  ==================  ==================
core                                          32,702.1 um2        25,274.5 um2
SRAMs                                         10,892.7 um2        10,892.7 um2
halos and closed channels                     1,338.8 um2         1,338.8 um2
pocket between A1 and A2                      none                253.0 um2
row ends cut to the site grid                 45.0 um2            33.7 um2
placeable core (rows)                         20,425.6 um2        12,756.3 um2
cells at the start (scan flops in)            6,937.0 um2         6,937.0 um2
cell density at the start                     34.0%               54.4%
cells in the final layout, taps included      7,742.2 um2         7,716.5 um2
cell density in the final layout              37.9%               60.5%
placer's lowest feasible density              0.349, 0.352        0.568, 0.572
placement density target                      0.60                0.68
============================================  ==================  ==================

The placer's lowest feasible density, given at each of the flow's two global
placements, is the area of the cells that it moves over its free area. The
free area is the rows less the fixed cells, which are the taps and the band
registers (12,206.4 um2 in k1 and 19,847.9 um2 in r9). The cells then grow by
about 10% through repair and hold buffers until routing, which takes 0.57 to
about 0.63, so the derivative's target is 0.68 in place of release 1.3's 0.6.

Strap pitch
-----------

The grid has release 1.3's structure (section Power grid), with M5 and M6
straps closer together:

======  ========================  ========  ============  ============
layer   use                       width     release 1.3   release 1.4
======  ========================  ========  ============  ============
M1, M2  rails along the rows      0.018 um  every row     every row
M5      straps, over the SRAMs    0.12 um   5.4 um        4.32 um
M6      straps                    0.288 um  5.4 um        4.32 um
M7      coarser straps            0.544 um  10.8 um       10.8 um
M8      supply pins               1.7 um    5.4 um        5.4 um
======  ========================  ========  ============  ============

The logic keeps its power in less room. On the workload at TT at 833 ps it
draws 39.1 mW in release 1.3 (record 023), and the core less the SRAMs falls
from 21,809 to 14,382 um2, 1.52 times the density. On release 1.3's grid the
block's 0.83% at 833 ps (record 023) would grow to about
0.83% x 1.52 = 1.26%, over the block's 1.0% share (section IR drop).

Closer straps take back only part of that. The drop along the M1 and M2
rails between two M5 straps grows with the square of their pitch, but the
drop in the via stacks and the M6 straps grows about in proportion to it,
and the drop in M7 does not change. At the worst nodes of release 1.3's sign-off
map, 40% to 60% of the drop is already there where the rails are fed. The
pitch is therefore judged on placed layouts rather than scaled. ``make
placed-ir`` computes the static drop of the grid once the clock tree is
built, at TT, with every cell at one activity (0.1), so that the outlines
are compared at the same current per cell:

======  ====================  ==================  ======  ======
run     outline               M5 and M6 pitch     VDD     VSS
======  ====================  ==================  ======  ======
r9      release 1.3           5.4 um              0.61%   0.68%
k0      release 1.4           5.4 um              0.85%   0.79%
k1      release 1.4           4.32 um             0.68%   0.61%
======  ====================  ==================  ======  ======

Run k0 was built only to the clock tree. At 5.4 um the derivative's worst
rail reads 0.85% against release 1.3's 0.68%, and with M5 and M6 straps every
4.32 um (16 rows) in place of 5.4 um (20 rows) it comes back to 0.68%. These
figures compare grids and are not the block's drop on the workload, whose
sign-off figure the release record gives. The pitch is set before placement,
since the grid can't change after routing without a full new layout. The
closer M5 straps take a quarter more of the M5 tracks than before, and in
run k1 every pin found a free track. The first M5 strap stands 2.43 um east
of the block's west edge in both outlines.

Clock tree
----------

The clock structure is release 1.3's (sections Clock window and Hold plan,
and section SRAM clock gates). The SRAM clock gates are taken off the clock
net before the tree is built and hung on it afterwards, so that the macros'
clock pins arrive about 40 ps ahead of the registers. The root of ``clk`` is
then delayed to a mean of 300 ps at SS, and ``axi_clk`` to the same mean. In
both runs the root took two stages of BUFx12f and ``axi_clk`` seven stages of
BUFx4. After the tree and its repair the clock tree log gives:

===========================================  ======================  ======================
registers                                    r9                      k1
===========================================  ======================  ======================
``clk`` at SS                                287.2 to 321.8 ps,      286.3 to 317.9 ps,
                                             mean 305.2 ps           mean 300.9 ps
``axi_clk`` at SS                            309.6 to 321.2 ps,      307.4 to 311.3 ps,
                                             mean 315.9 ps           mean 308.7 ps
``clk`` at FF                                172.0 to 199.9 ps,      168.9 to 193.3 ps,
                                             mean 185.9 ps           mean 181.4 ps
``axi_clk`` at FF                            179.2 to 186.6 ps,      177.3 to 181.0 ps,
                                             mean 183.0 ps           mean 178.6 ps
SRAM clock pins ahead of the mean at SS      41.4 to 49.6 ps         36.9 to 45.3 ps
===========================================  ======================  ======================

In k1 every register is inside the 250 to 350 ps window at SS, and the
latencies of ``clk``'s registers span 31.6 ps, within the 80 ps skew. The
window, the skew and the 25 ps bound on port registers are measured again on
the derivative's final layout.

Clock crossing
--------------

``core_reset_seen`` is the ``axi_clk`` register that keeps the AXI slave
closed while the core is in reset. Its input gathers the core reset stages
on ``clk`` in an OR3 and an OR5, and like every path between the two clocks
it has 40 ps of hold uncertainty. In release 1.3 our flat timing read
-5.6 ps of hold at FF from ``rst_engine_n`` to ``core_reset_seen`` in the
block alone and -10.7 ps in the pair, where the sign-off command gave
+6.8 ps or more at every FF endpoint.

Record 024 traced the difference to our flat timing. The layout tool's timer
by default times the inputs of a gate that carry one signal as switching
together, and with ``scan_en`` held at 0 all the reset copies into the two
OR gates are one signal. Sign-off's timer times one input at a time, as the
kit's tables and the hand-off Liberty models do. Flat timing now does the
same, and the crossing meets its 40 ps at FF:

=============  ==============================  ============  ============
layout         path into ``core_reset_seen``   our timing    sign-off's
                                                               timer
=============  ==============================  ============  ============
r9, block      from ``rst_engine_n``           +14.3 ps      +12.3 ps
r9, block      worst, from ``rst_stage_n``     +12.3 ps      +9.9 ps
r9, pair       from ``rst_engine_n``           +9.2 ps       not timed
r9, pair       worst, from ``rst_stage_n``     +7.2 ps       not timed
k1, block      worst, from ``rst_weight_n``    not run       +8.4 ps
=============  ==============================  ============  ============

The pair's sign-off times the blocks by their views, so the path inside a
block of the pair is timed only by our flat timing. That check judges every
endpoint of the flat pair, setup and hold, in each mode and corner, and fails
on a negative slack, a register without a clock or an endpoint without a
check. It times the compact pair in the same way. Among its damaged inputs
is a run with the tool's default timing of gate inputs, which fails at FF
with -10.7 ps on r9's pair.

Pair
----

``mxu_pair_compact_1200`` abuts two derivative blocks north to south inside
a ring of rows 8.64 um wide, as release 1.3's pair does, so its die is
221.184 x 272.16 um. The pair's flow follows ``OUTLINE`` as the block's
does. For the derivative it builds in a folder of its own, reads the compact
block's views and GDS, and measures and reads a latency table of its own,
from which its port bounds go into its own configuration. Release 1.3's
pair keeps its table and its two configurations.

The pair's M5 straps tie the rails of the ring's rows together, and in the
ring's north and south strips they cross the columns of the blocks' north
and south pins. They therefore stand at the x of the blocks' own M5 straps,
which those pins keep clear of, at the outline's pitch. The offset follows
from the blocks' position in the ring, 1.35 um from the pair's core at
4.32 um and 4.59 um at 5.4 um. Release 1.3's pitch and offset over the
derivative's blocks would put 34 of the north block's M5 pins in k1 under a
strap or within its spacing.

Hand-off views
--------------

Both outlines hand off a cell named ``oise_mxu``, since both are the RTL
module of that name, which the pair and a parent instantiate. A parent reads
the views folder of one outline. The folder's name and the LEF's size tell
the outlines apart, and the manifest names only the run and the commit, not
the outline. The LEF gives the size, 203.904 x 127.44 um for the derivative. The
Liberty cell's area is that of its cells and SRAMs (18,266 um2 in k1 and
18,264 um2 in r9), not the die's, so an area roll-up takes the die from the
LEF. The derivative's views carry only the 1,200 MHz grade's constraints,
since it is signed off at that grade alone.

Checks and release
------------------

The floorplan check takes the band depth from the outline's settings, as
both checks take the starting utilization (section Outline), and each
outline's checks write to a folder of their own. Each must pass on either outline and fail on
each of its damaged inputs. The floorplan check compares boxes in database
units, because in microns the two halves of the weight stack, which abut at
the spine (111.956 + 33.25 um), compare as overlapping through rounding. Its
cell density counts the core less the SRAMs, their halos and the closed
channels (13,043.0 um2 in k1, 53.2% at the start), so it takes the pocket and
the row ends cut to the site grid as placeable, and it does not hold the
rows' area to the placeable core of the table in section Keep-outs and
placement density.

CI runs the derivative's flow through placement beside release 1.3's, proves
its netlist equal to the RTL, and runs the early sign-off of
``oise_mxu_compact_1200`` and ``mxu_pair_compact_1200``. ``make signoff``
builds both outlines and signs off all six configurations. Every
configuration's figures are recorded before the release run, so that
release 1.4's single ``make signoff --release`` covers all six.


Release 1.5
===========

Release 1.5 adds a derivative of release 1.3's block for a tensor core that
runs language models with a hidden size of 4,096. It takes tokens of 256 to
4,096 elements, four times release 1.3's longest, and in place of each of the
seven ``fakeram7_64x256`` macros it holds a ``fakeram7_256x256`` (33.25 x
84.0 um, 2,793 um2), which is four times as deep. The function, the number
rules, ``COLUMNS`` = 8, the register map's layout, the edges and the port
budgets are release 1.3's. The chain address is two bits wider, so the cell
has ports of its own and is named ``oise_mxu_long``. It is signed off at the
base grade's 938 ps only, as ``oise_mxu_long`` and, two instances abutted
north to south, as ``mxu_pair_long``. Release 1.3's outline (``oise_mxu``,
``mxu_pair``, ``oise_mxu_1200``, ``mxu_pair_1200``) and release 1.4's compact
derivative (``oise_mxu_compact_1200``, ``mxu_pair_compact_1200``) stay built
and signed off, and their netlists, layouts and views do not change.

Buffers and lengths
-------------------

========================================  =====================  =====================
item                                      release 1.3            release 1.5
========================================  =====================  =====================
SRAM macro                                ``fakeram7_64x256``    ``fakeram7_256x256``
rows of 256 bits a macro                  64                     256
activation buffer (A0 to A2)              1,024 elements         4,096 elements
weights a channel in a bank               1,024                  4,096
TOKEN_LEN                                 256 to 1,024           256 to 4,096
beats a token, n = TOKEN_LEN / 16         16 to 64               16 to 256
row address                               6 bits                 8 bits
chain address                             8 bits                 10 bits
========================================  =====================  =====================

An activation buffer holds one token: row j holds beat j, elements 16j to
16j + 15. A weight bank is two macros, half 0 for channels 0 to 3 and half 1
for channels 4 to 7, read together as in release 1.3, so one read gives 512
bits, the 16 elements of one row for all eight channels, and 128 weights a
cycle. A token of n beats uses rows 0 to n - 1 of its buffer and of both
halves of its bank.

TOKEN_LEN holds bits [12:0] in place of [10:0]. A value from 256 to 4,096
that is a multiple of 16 is written with OKAY, and every other merged value
is refused with SLVERR and changes nothing, as in release 1.3. Its reset
value stays 1,024. Values from 1,040 to 4,096 are the derivative's one
register difference: release 1.3 refuses them. A byte merge can now cross
bit 11. For example, with TOKEN_LEN at 1,024 (0x400), a write of 0x00000800
with strobes 0010 merges to 0x800 = 2,048 and is accepted, and a write of
0x00001000 with strobes 0010 merges to 0x1000 = 4,096 and is accepted, where
release 1.3 refuses both. A write of 4,112 (0x1010) or 8,192 (0x2000) is
refused. A read returns the value in bits [12:0], and bits 13 to 31 read 0.

Chain address map
-----------------

The chain address widens from 8 to 10 bits. The map keeps the meaning of
every 8-bit address of release 1.3, so its weight images load unchanged with
the upper two bits at 0:

===========================  ====================================================
address (10 bits)            written
===========================  ====================================================
``addr[7]`` = 0              a weight word: half ``addr[6]``, row
                             {``addr[9:8]``, ``addr[5:0]``}
128                          the bank's eight FP16 scales
other with ``addr[7]`` = 1   nothing, and no drop
===========================  ====================================================

Row r of a half therefore has address (r / 64) x 256 + h x 64 + (r mod 64).
For example, row 169 of half 1 is at 2 x 256 + 64 + 41 = 617, and element
2,713 of channel 5 (row 169, e = 9, h = 1, j = 1) is in that word at
``data[(16 + 9) x 4 + 3 : (16 + 9) x 4]`` = ``data[103:100]``. Addresses
129 to 255 write nothing, and so do 384 to 511, 640 to 767 and 896 to 1,023.
Address 169 stays an ignored address as in release 1.3 (R70 of the design
review), and only address 128 writes scales, so 384, 640 and 896 write
nothing. A beat that writes nothing is never dropped and never sets
CHAIN_DROP, in release 1.3 as here. The bank-in-use rule and its window are
release 1.3's, with n up to 256.

Numbers and pipeline
--------------------

With abs(q) <= 128 after the clamp, INT4 weights of magnitude at most 8 and at
most 4,096 elements, an accumulator reaches at most 4,096 x 128 x 8 = 2^22 in
magnitude, so the 24-bit accumulator still can't overflow and every sum is
exact in FP32 (section Accumulator headroom, with 4,096 in place of 1,024).

The quantization path does not depend on the length, so every edge of the
tables in section Token pipeline holds, and the quantization latency stays 23
cycles, bounded at 28 by the last-beat hold, whose rule W <= 21 is unchanged.
Every formula of this specification and of the Oise-MXU interface in n holds
for n up to 256. The counters, row addresses and descriptors that hold n, a
row or an element index grow by two bits, and the count of activation reads
ahead, which holds up to three tokens' reads, grows from 9 to 11 bits.

Eight columns of 16 multipliers still give 128 MACs a cycle:

=================================  ==========  ==========  ==========
figure                             256         1,024       4,096
=================================  ==========  ==========  ==========
beats a token, n                   16          64          256
cycles a token, sustained          16          64          256
quantization latency, cycles       23          23          23
result edge R after the last beat  n + 38      n + 38      n + 38
result slots in use                3           2           2
=================================  ==========  ==========  ==========

A buffer is held for 2n + 15 edges and three rotate (section Engine, buffers
and result slots), so the buffers keep up with one beat a cycle at every
length. A result slot is held n + 24 cycles with ``res_ready`` high, so long
tokens hold fewer slots than short ones.

Ports
-----

At its ports the derivative is release 1.3's block with two more bits in
each chain address:

==============================  ==================  ==================
item                            release 1.3         release 1.5
==============================  ==================  ==================
``chain_in_addr``               [7:0]               [9:0]
``chain_out_addr``              [7:0]               [9:0]
signal ports                    3,143               3,147
crossing bits each way          1,310               1,312
TOKEN_LEN accepted              256 to 1,024        256 to 4,096
==============================  ==================  ==================

Every other port, every budget and the edge of every port are release
1.3's, and so is every cycle that a port can see, given the same chain beats
with ``addr[9:8]`` at 0, tokens of 256 to 1,024 elements, and every AXI
transfer but a TOKEN_LEN write whose merged value is a multiple of 16 from
1,040 to 4,096 (R77). Refused writes, such as 4,112, 8,192 or an unmapped
offset, are answered with SLVERR by both. ``make check-lockstep-long`` runs
the derivative beside release 1.3's RTL on such traffic and compares every
output at every edge. Release 1.3's bench cases that write TOKEN_LEN above
1,024 expect SLVERR, so the derivative's bench holds its own cases for the
new range (R68 of the design review).

RTL
---

One source serves every configuration. ``oise_mxu`` and the units that the
depth sizes (``mxu_act_in``, ``mxu_act_buf``, ``mxu_ctrl``,
``mxu_weight_buf``, ``mxu_chain``, ``mxu_axi_regs``) take a parameter
``BUFFER_ROWS``, the rows of one SRAM macro, with release 1.3's 64 as its
default. Every width that follows from it is derived from it in the source.
``oise_mxu_long`` is a top module of its own that instantiates ``oise_mxu``
with ``BUFFER_ROWS`` = 256, because the sign-off bench and a parent that
instantiates the hardened cell can't set parameters, and ``mxu_pair_long``
abuts two of it.

Each macro has its own wrapper, ``mxu_sram_64x256`` around
``fakeram7_64x256`` and ``mxu_sram_256x256`` around ``fakeram7_256x256``,
and its own simulation model among the bench's models. Both wrappers gate
the macro's clock with its chip enable and check, in simulation, that the
macro's clock rises exactly at the edges of an access. The units name the
wrapper module as ``mxu_sram``: each configuration's design description
lists the one wrapper of its macro, which declares that module with a row
address as wide as its macro's. The synthesis and the simulator connect a
wider signal to a narrower port without a message (R78), so a configuration
that listed the wrong wrapper is caught elsewhere: its netlist holds seven
macros of another master than its outline names, and the floorplan stops
when it finds fewer than seven of its own, while its sign-off configuration
has no model for the other macro. On ``oise_mxu_long`` the 64-row wrapper
would also fold rows 64 to 255 onto rows 0 to 63, which the derivative's
bench shows with its first token over 1,024 elements.

The wrapper is chosen by the file list and not by a generate block so that
the flattened names of release 1.3's macros and their clock gates stay
those of release 1.3. Synthesis of release 1.3's RTL with the parameter
gives a netlist equal to release run r11's to the byte (SHA-256
``777f2d28...``, record 027), and release 1.4 uses the same netlist. Had it
differed, the cause would have been recorded and the six configurations of
releases 1.3 and 1.4 recorded and signed off again in the release run. The
release run compares every netlist, layout and view of releases 1.3 and 1.4
with r11's by SHA-256 (R81).

Outline
-------

The outline follows the rule of section Area: north and south edges 1.6
times the east and west edges, 53% starting utilization counting cells and
SRAMs over the core (inset 1.08 um on every side), and the die height on the
2.16 um grid of rows and M4 tracks. The derivative is synthesized for its
own 938 ps. The seven SRAMs take 19,551.0 um2. With the height H = 2.16 n and
the width W = 1.6 H:

===  ====================  =============  =============  ==============================
n    die, um               die area, um2  core, um2      start at 6,500 / 6,847 / 7,000
                                                         um2 of cells
===  ====================  =============  =============  ==============================
82   283.392 x 177.12      50,194.4       49,204.4       52.9% / 53.7% / 54.0%
83   286.848 x 179.28      51,426.1       50,423.9       51.7% / 52.4% / 52.7%
===  ====================  =============  =============  ==============================

n = 83 starts nearer 53% above 6,847 um2 of cells and n = 82 below it. The
outline is whichever of the two starts nearer 53% with the cells that
synthesis gives at the derivative's RTL freeze. The sign-off configuration
admits these two outlines and no other, as a die area of 50,194.3 to
51,426.2 um2, and the floorplan check holds the height to the 2.16 um grid
and the edges to 1.6 : 1.

The derivative's RTL was frozen at commit ``f7de5c0``. Synthesis at 938 ps
gives 43,311 cells, and with the scan flops swapped in the floorplan counts
6,907.1 um2 of cells, above 6,847 um2:

===  ====================  ==================================
n    die, um               start at 6,907.1 um2 of cells
===  ====================  ==================================
82   283.392 x 177.12      (6,907.1 + 19,551.0) / 49,204.4 = 53.77%
83   286.848 x 179.28      (6,907.1 + 19,551.0) / 50,423.9 = 52.47%
===  ====================  ==================================

n = 83 is 0.53 points from 53% and n = 82 0.77 points, so the outline is
286.848 x 179.28 um, 51,426.1 um2, and the flow takes it from ``DIE_WIDTH``
and ``DIE_HEIGHT``. The die is 24% wider and taller than release 1.3's. From
the freeze on, an RTL change needs a reason from a report, a review or a
failing test, as in section RTL freeze.

Floorplan
---------

The edges and the data flow are release 1.3's. The macros are 84 um tall in
a core of 177.12 um, so no two stack under the register band, which stays
40 um below the north edge:

::

             north: chain_in_*, pt_in on M5 and M7, x = 44 to 284 um
    +--+-------+-------------------------------------------------------------+
    |  |  A0   | A0's write  | chain and pass-through registers, 40 um down  |
    |  |   >   | drivers     |                                               |
    |  |       | act in, amax, divider, quantizer, columns 0 to 7,           |
    |  +-------+ rescaler, result queue, AXI slave                           |
    |  |  A1   +------+------+-----------+----+-----------+-----------+----+-----------+
    |  |   >   | act  |  A2  |  W b0 h0  | ch |  W b1 h0  |  W b0 h1  | ch |  W b1 h1  |
    |  |       | logic|  <   |     >     |    |     <     |     >     |    |     <     |
    +--+-------+------+------+-----------+----+-----------+-----------+----+-----------+
             south: chain_out_*, pt_out at the same x and layer
    west: act_* on M4, y = 20 to 70 um    east: scan_*, clk, axi_clk, rst_n,
                                          res_*, axi_* above the weight row

    > and < mark the side of each SRAM that carries its pins; ch is a channel

- A0 and A1 stand in a column from the top of the core, 168.48 um with the
  0.48 um gap, mirrored so that their pins face east. The column stands
  3 um in from the core's west edge. Their obstruction covers M1 to M4, and
  the strip lets the activation wires, whose pins are on M4 as in release
  1.3, rise to M5 and M6 and cross over A1.
- A2 stands at the south edge east of A1 with its pins facing west, so that
  A1's and A2's pins face each other across the activation logic's pocket.
- The four weight SRAMs stand in one row against the south edge east of A2.
  Each half's two banks face each other across a channel that holds their
  bank multiplexer and read registers: bank 0 mirrored with its pins east,
  bank 1 with its pins west. Half 0 stands under columns 0 to 3 and half 1
  under columns 4 to 7. A2's back abuts bank 0 half 0's back, and bank 1
  half 0's back abuts bank 0 half 1's.
- A channel holds rows only if it is wider than the two 3 um halos and the
  14 um shortest row together, so each weight channel is 20.52 um wide on
  the site grid and holds rows 14.52 um long.
- The MAC columns fill the height between the weight row's halo and the
  register band. The rescaler, the result queue, the AXI slave and the
  clock entry stand at the east edge above the weight row, where the east
  pins stand.

The macros' lower left corners, from the floorplan record of the first
placed run:

========  ===========  ===================  ====================
SRAM      orientation  corner x, y (um)     pins face
========  ===========  ===================  ====================
A0        MY           4.104, 94.176        east
A1        MY           4.104, 9.696         east
A2        R0           73.764, 1.104        west, the pocket
b0 h0     MY           107.014, 1.104       east, channel 0
b1 h0     R0           160.784, 1.104       west, channel 0
b0 h1     MY           194.034, 1.104       east, channel 1
b1 h1     R0           247.804, 1.104       west, channel 1
========  ===========  ===================  ====================

The row ends at 281.054 um, and with bank 1 half 1's east halo at
284.054 um, 1.7 um short of the core's east edge.

A0's and A1's keep-out on their pin face is 5 um in place of 3 um. There the
wires of their 1,046 pins turn north and south beside the activation wires
that come down from over A1, and with 3 um the global routes of run t2
overflowed the vertical tracks at that face (record 027). The rows start
3 um from the face as elsewhere, so their end caps stay, and a placement
keep-out covers the next 2 um.

The activation logic (input register, beat counter, magnitude tree, write
data drivers of A0 to A2, their read multiplexer) needs room next to the
pins of A0 to A2 (R69). In release 1.3 it stands below A1 and west of A2 in
2,383 um2 of rows, where record 018 found the block's worst drop. Here the
pocket between A1's and A2's halos, from the south edge to the top of A2's
halo, holds at least that area: with 84 um of height, at least 28.4 um of
row between the keep-outs, so A2's west edge stands 5 + 28.4 + 3 = 36.4 um
east of A1's east edge (36.41 um on the site grid). The rows above the pocket, east
of A1 and A0, join it. A0's pins face east from y = 94.2 um to the top of
the core: its read data (the macro's lower 37 um) faces the rows below the
band, and its write data, address and controls face the rows from the band
to the north edge, 46 to 90 um north of the pocket (R80). The placer puts
A0's write drivers there, among the band's rows, as release 1.3 put them
about 70 um from the logic below A1.

``act_ready`` comes from a register at its pin in release 1.3. Here A0 and
A1 cover the west edge, so that register stands at the first row east of
A1's keep-out at the pin's height, about 43 um from the pin, and the
``act_data`` port buffers stand where the placer puts them, at their
registers in the pocket (R75). The port budget of 470 ps leaves the wire
room, and the check of the Liberty models against extraction covers these
port paths.

The macros cover 38.0% of the die, against 32.5% in release 1.3, and the
cells stand at a lower density. The drop in the pocket is read on the first
placed run, with the grid at release 1.3's 5.4 um strap pitch, which is kept
unless that drop says otherwise.

Pins
----

The pin order on every edge is release 1.3's, with the two chain address
bits added after bit 7 on the north and south edges. Each south output
stands at the x and layer of its north input. The die height of 179.28 um
is 3,735 M4 pitches, so the west and east pins of stacked instances stay on
one M4 track grid, as in release 1.3 (section Pins).

=====  ================================  =====  ======  =====================
edge   ports                             pins   layers  span, um
=====  ================================  =====  ======  =====================
north  ``chain_in_*``, ``pt_in``         1,312  M5, M7  44.000 to 284.000
south  ``chain_out_*``, ``pt_out``       1,312  M5, M7  x of the inputs
west   ``act_*``                         258    M4      20.000 to 70.000
east   ``scan_*``                        33     M4      90.000 to 110.000
east   ``axi_clk``, ``clk``, ``rst_n``   3      M4      111.500 to 112.500
east   ``res_*``, ``axi_*``              229    M4      114.000 to 177.000
=====  ================================  =====  ======  =====================

The east pins stand above the weight row's halo (86.2 um), with the clock
entry at the middle of the logic above it (R76). The north span starts at
44 um, east of A0's keep-out (42.35 um), so that every band row holds the
whole span, and ends at 284 um, short of an M7 strap 284.3 um from the west
edge. The west pins
stand over A1 at the pocket's height.

Clock, power and timing
-----------------------

The die is 24% wider and taller than release 1.3's, so the tree's longest
branches, the fan-out of the quantized operands across eight columns and
the weight read paths grow. The clock structure is release 1.3's: the SRAM
clock gates hang on the tree after it is built, so that the macros' clock
pins arrive ahead of the registers, and the root is delayed to a mean of
about 300 ps at SS. The insertion window (250 to 350 ps at SS at every
register), the skew within 80 ps and the port registers within 25 ps of
their clock's mean are measured again. The power grid is release 1.3's
(section Power grid) with 5.4 um M5 and M6 straps. Each SRAM counts at
2.5 mW in the drop analysis. The abstract of ``fakeram7_256x256`` has the
timing and power tables of ``fakeram7_64x256``, so figures on paths through
the SRAMs and the SRAMs' power stay estimates.

Limits and goals
----------------

The derivative's limits are release 1.3's base limits at 938 ps with three
changes: the drop analysis counts ``fakeram7_256x256`` at 2.5 mW, the die
area goal admits the two outlines above, and a goal holds
``bench_long_token_cycles`` to 256. Its configuration adds its own goals: a
cell area of at most 7,900 um2 (release 1.3's 7,641.9 um2, the added bits and
the longer wires) and logic power on the workload at TT of at most 36.5 mW at
938 ps (release 1.3's 34.8 mW and 5%), with the SRAMs' part recorded apart as
an estimate.

The derivative's bench streams at least 16 back-to-back tokens of 1,024
elements in its workload run and prints ``FIGURE token_cycles`` and
``FIGURE quant_latency_cycles`` as release 1.3's does. A second run streams at
least 8 back-to-back tokens of 4,096 elements with ``res_ready`` high and
prints ``FIGURE long_token_cycles N``, the mean cycles a token in steady
state, 256 by the table above.

Layout t3 (record 027) meets these: both configurations give SIGNOFF PASS in
their recorded runs, with a cell area of 7,592.9 um2, logic power of
34.9 mW, a block drop of 0.54%, setup +32.1 ps at SS and hold +4.4 ps at FF,
and 256 cycles a 4,096-element token.


References
==========

- Qualcomm Hexagon NPU, Hot Chips presentation, sections Tensor and Tensor
  Data Locality.
- Qualcomm's Hexagon DSP, and now, NPU, article, section Tensor.
