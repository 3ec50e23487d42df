==================
Oise-MXU interface
==================

Oise-MXU has four streams and one register slave. FP16 activations come in on
the west edge and FP16 results leave on the east edge, both as valid/ready
streams on ``clk``. The weight chain and the write-back bus enter at the north
edge and leave at the south edge one cycle later, so that instances abut. The
AXI4-Lite slave on the east edge runs on ``axi_clk``. This document gives what
is seen at the ports in every cycle. The pipeline behind it is in the Oise-MXU
specification, section Token pipeline.


Conventions
===========

Edges are rising edges of ``clk``, numbered in order. ``axi_clk`` rises with
every other ``clk`` edge, and an ``axi_clk`` edge carries the number of the
``clk`` edge it coincides with, so consecutive ``axi_clk`` edges are A and
A + 2.

- A signal sampled at edge k is its value in the cycle that ends at edge k.
- A value "after edge k" holds in the cycle that starts at edge k.
- A signal "low from edge j to edge k" is low in every cycle that starts at or
  after edge j and ends at or before edge k.
- A transfer takes place at an edge where valid and ready are both sampled
  high.

Each token has these edges:

======  ==================================================================
name    edge
======  ==================================================================
S       its first beat is transferred
E       its last beat is transferred
F       its first operand is loaded at the multipliers
R       its result enters the result queue, the result edge of the
        Oise-MXU specification, section Back-end depth
======  ==================================================================

Here n is the token's number of beats. When the result port has taken every
earlier result as it came, ``res_valid`` rises after edge R, so R can be read
at the ports. The rules below that depend on F are written against R. They
hold for ``COLUMNS`` = 8.


Ports
=====

Budgets are input and output delays against the named clock, counted from its
mean arrival at the registers, with a minimum of zero.

===================  =====  ===  ===============  ===========  ======  ========================================
port                 width  dir  edge, layers     clock        budget  meaning
===================  =====  ===  ===============  ===========  ======  ========================================
``chain_in_valid``   1      in   north, M5 M7     ``clk``      375 ps  beat present
``chain_in_hop``     4      in   north, M5 M7     ``clk``      375 ps  instances to pass before the target
``chain_in_bank``    1      in   north, M5 M7     ``clk``      375 ps  bank written
``chain_in_addr``    8      in   north, M5 M7     ``clk``      375 ps  word address
``chain_in_data``    256    in   north, M5 M7     ``clk``      375 ps  weight word or scales
``chain_out_valid``  1      out  south, as input  ``clk``      375 ps  forwarded beat present
``chain_out_hop``    4      out  south, as input  ``clk``      375 ps  hop of the forwarded beat
``chain_out_bank``   1      out  south, as input  ``clk``      375 ps  forwarded bank
``chain_out_addr``   8      out  south, as input  ``clk``      375 ps  forwarded address
``chain_out_data``   256    out  south, as input  ``clk``      375 ps  forwarded data
``pt_in``            1,040  in   north, M5 M7     ``clk``      375 ps  write-back bus from the north
``pt_out``           1,040  out  south, as input  ``clk``      375 ps  write-back bus, one cycle later
``act_valid``        1      in   west, M4         ``clk``      470 ps  beat present
``act_ready``        1      out  west, M4         ``clk``      470 ps  beat can be taken
``act_data``         256    in   west, M4         ``clk``      470 ps  16 FP16 elements
``res_valid``        1      out  east, M4         ``clk``      470 ps  result present
``res_ready``        1      in   east, M4         ``clk``      470 ps  result can be taken
``res_data``         128    out  east, M4         ``clk``      470 ps  eight FP16 results
``axi_awvalid``      1      in   east, M4         ``axi_clk``  845 ps  write address valid
``axi_awready``      1      out  east, M4         ``axi_clk``  845 ps  write address ready
``axi_awaddr``       8      in   east, M4         ``axi_clk``  845 ps  write byte address
``axi_wvalid``       1      in   east, M4         ``axi_clk``  845 ps  write data valid
``axi_wready``       1      out  east, M4         ``axi_clk``  845 ps  write data ready
``axi_wdata``        32     in   east, M4         ``axi_clk``  845 ps  write data
``axi_wstrb``        4      in   east, M4         ``axi_clk``  845 ps  byte strobes
``axi_bvalid``       1      out  east, M4         ``axi_clk``  845 ps  write response valid
``axi_bready``       1      in   east, M4         ``axi_clk``  845 ps  write response ready
``axi_bresp``        2      out  east, M4         ``axi_clk``  845 ps  OKAY (00) or SLVERR (10)
``axi_arvalid``      1      in   east, M4         ``axi_clk``  845 ps  read address valid
``axi_arready``      1      out  east, M4         ``axi_clk``  845 ps  read address ready
``axi_araddr``       8      in   east, M4         ``axi_clk``  845 ps  read byte address
``axi_rvalid``       1      out  east, M4         ``axi_clk``  845 ps  read data valid
``axi_rready``       1      in   east, M4         ``axi_clk``  845 ps  read data ready
``axi_rdata``        32     out  east, M4         ``axi_clk``  845 ps  read data
``axi_rresp``        2      out  east, M4         ``axi_clk``  845 ps  OKAY (00) or SLVERR (10)
``axi_aresetn``      1      in   east, M4         ``axi_clk``  845 ps  AXI reset, active low
``clk``              1      in   east, M4                              core clock, 938 ps, mid-height
``axi_clk``          1      in   east, M4                              AXI clock, 1,876 ps, mid-height
``rst_n``            1      in   east, M4         ``clk``      470 ps  core reset, active low, mid-height
``scan_en``          1      in   east, M4         ``clk``      470 ps  1 in ``shift``, 0 in ``func``
``scan_in``          16     in   east, M4         ``clk``      470 ps  scan chain inputs
``scan_out``         16     out  east, M4         ``clk``      470 ps  scan chain outputs
===================  =====  ===  ===============  ===========  ======  ========================================

That is 3,143 signal ports. Each south pin stands at the same x and on the same
layer as its north counterpart. In ``shift`` the scan ports have 4 ns against
either clock. The AXI ports leave out AWPROT and ARPROT.


Activation stream
=================

A token is n = TOKEN_LEN/16 consecutive beats. The first beat after a core reset
ends starts a token, and so does the beat after a token's last beat. Beat j
(0 to n - 1) carries elements 16j to 16j + 15, with element i of the beat in
``act_data[16i+15:16i]``. A token takes the TOKEN_LEN and BANK values that the
registers hold after edge S - 1, and keeps them however the registers change
later.

``act_ready`` comes straight from a register and never depends on
``act_valid`` in the same cycle. The source may lower ``act_valid``, or change
``act_data``, before its beat is transferred. ``act_ready`` is low while the
core's internal reset is active (section Resets). Otherwise it is high, with
two exceptions:

- When the next beat starts a token, ``act_ready`` is low while three tokens
  hold activation buffers. A token holds its buffer from edge S until its last
  activation read at edge R - 22, and that edge can already take the next
  first beat. A first beat can therefore be transferred at edge X only if
  fewer than three tokens have S <= X - 1 and R - 22 > X.
- When the next beat ends a token, ``act_ready`` is low while the last-beat
  hold applies (Oise-MXU specification, section Last-beat hold). A last beat
  can be transferred at edge X only if the tokens ahead of it have at most 21
  activation reads at edges after X. The reads of a token are at edges
  R - n - 21 to R - 22, and a token that has not started counts all n.

With ``res_ready`` high, a stream of tokens of 1,024 elements is taken at one
beat per cycle without a gap.


Result port
===========

Every token that a core reset does not drop gives one result, and results
leave in token order. Channel c is in ``res_data[16c+15:16c]`` as FP16.

A result is presented from the cycle after edge max(R, T), where T is the edge
at which the previous result was transferred. It stays presented, with
``res_data`` unchanged, until the edge at which it is transferred. With
``res_ready`` high every result is transferred at R + 1.

``res_ready`` may stay low for any time. The block has four result slots. A
token takes a slot at the edge before its first activation read, edge
R - n - 22, and returns it at edge T + 1, where T is the edge at which its
result is transferred. A token can make its first activation read at edge X
only if a slot was free after edge X - 2, because the engine decides the start
one edge before the read. While all four slots are held no token starts, the
buffers fill and ``act_ready`` falls. No result is lost or reordered.

The slot comes back one edge after the transfer because ``res_ready`` reaches
only the valid flops and the clock gate of the port's registers, a transfer
flop and, from release 1.1 on, the DONE flop of STATUS. The slot count learns of
the transfer from the transfer flop at the next edge. With ``res_ready``
high this changes nothing at the ports. With all four slots held, a transfer
at edge T lets a waiting token make its first activation read at T + 3 at the
earliest.

For example, tokens of 256 elements (n = 16) are streamed with ``res_ready``
low. Four tokens hold the slots, the fifth and the sixth wait in their
buffers, and the seventh fills the third buffer up to its last beat. The
last-beat hold keeps that beat back, since the fifth and sixth tokens have 32
reads ahead of it. ``act_valid`` stays high, and a single result is then
transferred at edge T:

===========================================================  ================
event                                                        edge
===========================================================  ================
result transferred                                           T
slot returned                                                T + 1
fifth token's start decided                                  T + 2
fifth token's activation reads                               T + 3 to T + 18
fifth token's first operand at the multipliers (F)           T + 9
seventh token's last beat transferred                        T + 13
===========================================================  ================

The sixth token gets no slot until another result is transferred, but all 16
of its reads count as reads ahead. For X = T + 12 the fifth token has 6 reads
at later edges (T + 13 to T + 18), which makes 22 with the sixth token's. For
X = T + 13 it has 5, which makes 21, so the last beat is transferred at
T + 13.


Weight chain
============

A beat is {``valid``, ``hop``, ``bank``, ``addr``, ``data``}. The chain samples
``chain_in_*`` at every edge. A valid beat with hop 0 is consumed by this
instance, and every other beat is passed on one cycle later with its hop
decreased by one. The tensor core therefore reaches instance k (k = 0 at the
north end) with hop = k, and the beat reaches that instance's ``chain_in`` k
cycles after it enters the column. In every cycle:

- ``chain_out_hop``, ``chain_out_bank``, ``chain_out_addr`` and
  ``chain_out_data`` equal the ``chain_in`` fields sampled at the previous
  edge, with the hop decreased by one modulo 16.
- ``chain_out_valid`` is high when ``chain_in_valid`` was sampled high with a
  hop other than 0 at the previous edge, and is low from edge e + 2 to edge
  f + 3 of a core reset (section Resets).

A beat consumed at edge e writes its bank at edge e + 2, unless the bank is in
use (next section). The address selects what is written:

===========  ==================================================================
address      written
===========  ==================================================================
0 to 127     a weight word, with ``addr[6]`` the half and ``addr[5:0]`` the row
128          the bank's eight FP16 scales, scale c in ``data[16c+15:16c]``
129 to 255   nothing, and no drop
===========  ==================================================================

Row k of half h holds elements 16k to 16k + 15 for channels 4h to 4h + 3. The
INT4 weight of channel 4h + j and element 16k + e is the two's complement value
in ``data[(16j+e)*4+3:(16j+e)*4]``. For example, the weight of channel 5 and
element 37 (h = 1, j = 1, k = 2, e = 5) is at address 66 in ``data[87:84]``.
A token of n beats uses rows 0 to n - 1 of both halves of its bank. A core reset
sets the scales to +0 and leaves the weights in place.


Banks in use
============

A token that latched bank b uses it from edge S + 1 through its last weight read
at edge R - 17. The token computes with the weights and scales that the bank
holds after edge S.

A beat for bank b consumed at edge e is dropped when a token that latched b
uses the bank at edge e + 2, that is when

    S - 1 <= e <= R - 19

for such a token. A dropped beat writes nothing and sets STATUS.CHAIN_DROP at
edge e + 2. Every other beat is written at e + 2. A beat consumed at S - 2 is
written at edge S, and the token uses it. A beat consumed at R - 18 is written
one edge after the last weight read.

For example, a token of 256 elements on bank 1 with S = 100 and E = 115 and the
engine free has F = 138 and R = 169. Beats for bank 1 consumed at edges 99 to
150 are dropped. Beats consumed at 98 and at 151 are written.

STATUS shows the window in its in-use bits. A read accepted at edge A returns
BANKb_IN_USE = 1 when a token that latched b uses the bank at edge A, that is
when S + 1 <= A <= R - 17, which is also when a beat consumed at A - 2 would be
dropped. When ``res_ready`` has been low, R can't be read at the ports, and
software waits for the in-use bit to clear before it reloads a bank.


Registers
=========

The AXI4-Lite slave decodes all eight address bits, so every address other
than the three below, unaligned ones included, answers SLVERR.

======  ===========  ======  =======  ===========================================
offset  name         access  reset    content
======  ===========  ======  =======  ===========================================
0x00    TOKEN_LEN    RW      1024     [10:0] elements per token, 256 to 1024 in
                                      steps of 16, other bits read 0
0x04    BANK         RW      0        [0] bank for the next token, other bits
                                      read 0
0x08    STATUS       W1C/RO  0        bits below
other                                 SLVERR on write and read, reads 0
======  ===========  ======  =======  ===========================================

===  ==============  ======  ====================================================
bit  name            access  set
===  ==============  ======  ====================================================
0    NONFINITE       W1C     at edge E + 3 of a token with an Inf or NaN element,
                             and at edge R of a token rescaled with an Inf or
                             NaN scale
1    CHAIN_DROP      W1C     at edge e + 2 of a dropped chain beat
2    DONE            W1C     at edge T at which a result is transferred on the
                             result port, from release 1.1 on
4    BANK0_IN_USE    RO      bank 0 in use at the edge of the read
5    BANK1_IN_USE    RO      bank 1 in use at the edge of the read
9    BUSY            RO      a token is in the block, from edge S until its
                             result is transferred
===  ==============  ======  ====================================================

Other STATUS bits read 0. Release 1.0 has no DONE and reads bit 2 as 0 as
well. NONFINITE, CHAIN_DROP and DONE are cleared by a write with ``wstrb[0]``
high and a 1 in their bit, and only by that and a core reset. DONE is set by
every transfer on the result port and doesn't count them, so after a clear it
tells software that at least one result has left the block since the clear
took effect.

Writes are handled as follows:

- TOKEN_LEN: the bytes whose strobe is low keep the register's bytes, and the
  merged 32-bit value is then checked. A value from 256 to 1024 that is a
  multiple of 16 is written with OKAY. Any other value is refused with SLVERR
  and changes nothing. For example, with TOKEN_LEN at 1024, a write of
  0x00000100 with strobes 0011 sets 256, while the same data with strobes 0001
  merges to 1024 and is accepted unchanged.
- BANK: bit 0 is written when ``wstrb[0]`` is high. Other bits are ignored.
  The response is OKAY.
- STATUS: other bits are ignored and the response is OKAY.
- Other offsets: nothing changes and the response is SLVERR.

``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` are 0 while their valid is low.


AXI timing
==========

All edges here are ``axi_clk`` edges, except where a ``clk`` edge is named.
The slave holds at most one write and one read at a time.

``axi_awready`` is high in every cycle in which the AXI reset is not active,
the core reset flag is clear, no write is in progress and no write address is
held. ``axi_wready`` follows the same rule with write data. The address and the
data may transfer at the same edge or at different edges, and the write is
accepted at the edge at which the later of the two transfers. It is in
progress from then until the edge at which its response transfers.
``axi_arready`` is high in every cycle in which the AXI reset is not active,
the flag is clear and no read is in progress, and a read is accepted at the
edge at which its address transfers. The read and write channels are
independent, so a read and a write can be accepted at the same edge.

For example, a write whose address and data are both valid before edge 40,
with the slave idle, is accepted at 40. Its response is presented after edge 42
and can be taken at 44, and the next write can then be accepted at 46.

==============================================  ===============================
event, for a transfer accepted at A             edge
==============================================  ===============================
TOKEN_LEN or BANK written                       A + 2
first beat that uses the new value              S >= ``clk`` edge A + 3
NONFINITE, CHAIN_DROP or DONE cleared by a      ``clk`` edge A + 3
write of 1
``axi_bvalid`` high with the response           after A + 2, until transferred
``axi_rvalid`` high with the data               after A + 2, until transferred
==============================================  ===============================

A read accepted at A returns TOKEN_LEN and BANK as they stand after edge A, so
it sees a write accepted at A - 2 and not one accepted at A. STATUS is read
through a copy of the core's bits taken at every ``axi_clk`` edge, and a read
accepted at A returns the core's bits as they stand after ``clk`` edge A - 1.
A bit set at ``clk`` edge k is therefore seen by reads accepted at k + 1 and
later. For example, with ``axi_clk`` edges at even numbers, a result
transferred at ``clk`` edge 61 sets DONE at 61. A read accepted at 62 returns
it, and one accepted at 60 returns DONE as it stood after edge 59.

``axi_bready`` and ``axi_rready`` may stay low for any time. The response
stays presented, and no new transfer of that kind is accepted until it is
taken.


Requests that meet
==================

================================================  =============================================
requests                                          outcome
================================================  =============================================
read and write of one register accepted at A      the read returns the value before the write
write of 1 to a STATUS bit accepted at A, and     a set at ``clk`` edge A + 2 or earlier is
a set of that bit (for DONE, a result             cleared, and a set at A + 3 or later stays
transferred at ``clk`` edge T)
write of 1 to a STATUS bit accepted at A, and     the read returns the bit as it stood after
a read of STATUS accepted at A + 2                ``clk`` edge A + 1, before the clear. Reads
                                                  accepted at A + 4 or later, which includes
                                                  every read accepted once the write's
                                                  response is taken, see the clear.
TOKEN_LEN or BANK write accepted at A, and a      the token takes the old value when S <= A + 2
token's first beat at S                           and the new one when S >= A + 3
TOKEN_LEN or BANK write, and a token after its    no effect on that token
first beat
chain beat for bank b consumed at e, and a        dropped when S - 1 <= e <= R - 19, written at
token that latched b                              e + 2 otherwise
chain beat and a token on the other bank          written at e + 2
two chain beats for one address                   written in the order consumed, the later
                                                  wins
last beat, and the engine's work ahead of it      held as the last-beat hold requires
AXI reset at a, and a token's first beat at S     the token takes the values held before the
                                                  reset when S <= a + 4 and the reset values
                                                  when S >= a + 5
================================================  =============================================


Resets
======

Core reset
----------

Let ``rst_n`` be sampled low first at edge e and sampled high first again at
edge f, where f >= e + 1. A single low cycle is a full reset.

==============================================  ===============================
event                                           edges
==============================================  ===============================
units reset                                     e + 3 to f + 2
``act_ready``, ``res_valid``,                   low from edge e + 2 to edge f + 2,
``chain_out_valid``                             and ``chain_out_valid`` to f + 3
tokens whose result is not transferred by       dropped, no result appears
edge e + 2
chain beats sampled at e or earlier             forwarded or written as usual
chain beat sampled at e + 1                     forwarded if its hop is not 0,
                                                lost if it is consumed
chain beats sampled at e + 2 to f + 2           lost, CHAIN_DROP not set
STATUS bits, DONE, BUSY and in-use included     0 after e + 3
scales                                          +0 after e + 3
first beat accepted, first chain beat taken     f + 3
==============================================  ===============================

The AXI slave accepts nothing while the core reset flag is set. Let A1 be the
first ``axi_clk`` edge after e (e + 1 or e + 2) and A2 the first ``axi_clk``
edge at or after f + 3. The flag is set after A1 and cleared after A2, so

- a transfer can still be accepted at A1, and none is accepted from A1 + 2
  through A2,
- the first transfer after the reset is accepted at A2 + 2,
- a response due while the flag is set rises after A2 instead, with the data
  as of its acceptance edge.

For example, with ``axi_clk`` edges at even numbers, a one-cycle pulse sampled
at e = 100 gives A1 = 102 and A2 = 104, and the first AXI transfer after it is
at 106. The same pulse sampled at e = 101 gives A1 = 102 and A2 = 106, and the
first transfer is at 108. In both cases no transfer is accepted at an edge at
which the core is in reset.

The TOKEN_LEN and BANK registers keep their values, and the SRAMs keep the
weights. ``pt_out`` keeps following ``pt_in``.

AXI reset
---------

Let ``axi_aresetn`` be sampled low first at ``axi_clk`` edge a and sampled high
first again at edge g, where g >= a + 2.

================================================  ==================================
event                                             edges
================================================  ==================================
slave reset                                       a + 4 to g + 2
``axi_awready``, ``axi_wready``,                  low from edge a + 2 to edge g + 2
``axi_arready``
``axi_bvalid``, ``axi_rvalid``                    low from edge a to edge g + 2
TOKEN_LEN 1024, BANK 0                            after a + 4
write accepted at a                               takes effect at a + 2, and a write
                                                  of 1 to STATUS clears at ``clk``
                                                  edge a + 3. TOKEN_LEN and BANK
                                                  return to reset at a + 4.
write accepted at a + 2                           no effect
response not transferred by a                     lost
first transfer accepted                           g + 4
================================================  ==================================

The core keeps running. Tokens keep the length and bank they latched, and the
STATUS bits are unaffected. A result transferred during an AXI reset still
sets DONE.

After power-up both resets must be applied. From then on every control output
is 0 or 1 in every cycle.


Outputs between transfers
=========================

============================  ==================================================
output                        value
============================  ==================================================
``act_ready``                 as in section Activation stream, in every cycle
``res_data``                  unchanged in every cycle in which ``res_valid`` is
                              low. It may be unknown before the first result
                              after power-up.
``axi_bresp``                 0 while ``axi_bvalid`` is low
``axi_rdata``, ``axi_rresp``  0 while ``axi_rvalid`` is low
``chain_out_*`` fields        the ``chain_in`` fields of the previous cycle, hop
                              less one, in every cycle, reset included
``pt_out``                    ``pt_in`` of the previous cycle, in every cycle,
                              reset included
``scan_out``                  0 while ``scan_en`` is 0
============================  ==================================================


Scan
====

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. One chain holds only the ``axi_clk`` flops.
The chains and their order come from placement and are written with the
netlist. After a shift, both resets must be applied and the weights and scales
of both banks reloaded before functional use.


Long-token derivative
=====================

``oise_mxu_long`` is the derivative of release 1.5 (Oise-MXU specification,
section Release 1.5). Everything above holds for it, with the differences
below. Every rule above that is written in n holds for n from 16 to 256.

Ports
-----

===================  =====  ===  ===============  ===========  ======  ========================================
port                 width  dir  edge, layers     clock        budget  meaning
===================  =====  ===  ===============  ===========  ======  ========================================
``chain_in_addr``    10     in   north, M5 M7     ``clk``      375 ps  word address
``chain_out_addr``   10     out  south, M5 M7     ``clk``      375 ps  word address passed on
===================  =====  ===  ===============  ===========  ======  ========================================

That is 3,147 signal ports, and 1,312 crossing bits on each of the north and
south edges. Every other port, width, edge, layer, clock and budget is as in
section Ports. The pin spans follow the derivative's outline (Oise-MXU
specification, section Release 1.5).

Activation stream
-----------------

A token is n = TOKEN_LEN/16 beats with n from 16 to 256. A stream of tokens
of 4,096 elements is taken at one beat a cycle with ``res_ready`` high, one
token every 256 cycles.

Weight chain
------------

``chain_out_addr`` equals the ``chain_in_addr`` sampled at the previous edge,
all ten bits. The address selects what is written:

=============================  ================================================================
address (10 bits)              written
=============================  ================================================================
``addr[7]`` = 0                a weight word, with ``addr[6]`` the half and
                               {``addr[9:8]``, ``addr[5:0]``} the row
128                            the bank's eight FP16 scales, scale c in ``data[16c+15:16c]``
other with ``addr[7]`` = 1     nothing, and no drop: 129 to 255, 384 to 511, 640 to 767 and
                               896 to 1,023
=============================  ================================================================

Row k of half h (k from 0 to 255) holds elements 16k to 16k + 15 for channels
4h to 4h + 3, at address (k / 64) x 256 + 64h + (k mod 64), with the INT4
layout of section Weight chain. For example, the weight of channel 5 and
element 2,713 (h = 1, j = 1, k = 169, e = 9) is at address 617 in
``data[103:100]``. With ``addr[9:8]`` at 0 every address means what it means
for release 1.3's block. A token of n beats uses rows 0 to n - 1 of both
halves of its bank.

Registers
---------

======  ===========  ======  =======  ===========================================
offset  name         access  reset    content
======  ===========  ======  =======  ===========================================
0x00    TOKEN_LEN    RW      1024     [12:0] elements per token, 256 to 4096 in
                                      steps of 16, other bits read 0
======  ===========  ======  =======  ===========================================

A TOKEN_LEN write merges its bytes as in section Registers and is accepted
with OKAY when the merged 32-bit value is from 256 to 4,096 and a multiple of
16; any other value is refused with SLVERR and changes nothing. For example,
with TOKEN_LEN at 1024 (0x400):

================  =======  ==============  ========  =========
data              strobes  merged value    response  TOKEN_LEN
================  =======  ==============  ========  =========
0x00001000        1111     4,096           OKAY      4096
0x00001010        1111     4,112           SLVERR    1024
0x00002000        1111     8,192           SLVERR    1024
0x00000800        0010     0x800, 2,048    OKAY      2048
0x00001000        0010     0x1000, 4,096   OKAY      4096
0x00001800        0010     0x1800, 6,144   SLVERR    1024
0x00000000        0010     0x000, 0        SLVERR    1024
================  =======  ==============  ========  =========

Release 1.3's block refuses every write above 1,024 with SLVERR. BANK and
STATUS are release 1.3's.
