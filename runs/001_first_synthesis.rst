001: first synthesis at full size
=================================

The first synthesis of the complete RTL (COLUMNS = 8) at SS, with LVT and
SLVT cells, registers kept under their names and the 58 instantiated clock
gates kept, gave these counts (build/oise_mxu/synth/reports):

===========================  =========
item                         count
===========================  =========
cells                        39,841
of them SRAM macros          7
registers (DFFHQNx1 to x3)   7,191
clock gates (ICGx2)          58
standard-cell area           5,832 um2
SRAM area                    10,622 um2
SLVT share                   18.6%
===========================  =========

The plan's 50,000 cells included about 9,000 scan flops and 6,000 hold and
repair buffers. We have 7,191 registers, and placement adds 3,084 port
buffers and the scan multiplexers inside the swapped flops, so the first
placement holds 47,465 cells (record 003). The count therefore corrects the
planned size, and we keep eight columns: only eight give 128 MACs per cycle,
which the workload run measures as 64 cycles per 1,024-element token.

The quantizer is the largest unit (about 13,000 cells, 8,200 of them in its
16 multipliers of 11 x 24 bits), then the eight columns (about 1,500 each) and
the rescaler (3,400).

The synthesis tool's own report, with ideal clocks and no buffering, showed
WNS -29.9 ps and TNS -405.7 ps at 938 ps. The worst paths were the quantizer
multiplier (a fan-out of 26 on the lane significand), the divider's rounding
of r, the column adder trees from the weight register, and the rescaler
product. Its layout estimate met the clock with 1 ps to spare.
