run,date,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,cells,area um2,record
s1,2026-12-19,synthesis,-29.9,-405.7,,,,"39,841","5,832",001
s2,2026-12-19,placement (three synthesis settings),+13.2 (best),,,,,"45,689",,002
p1,2026-12-19,floorplan (check failed),,,,,,"47,465",,003
p2,2026-12-19,placement,-17.4,-156.6,+11.5,,,"47,465","6,548",003
p3,2026-12-19,placement (scan outputs gated),-133.3,-8636.6,+10.2,,,"45,993",,004
p4,2026-12-19,placement (scan_en to scan_out cut in the flow),-30.6,-34.8,+10.3,,,"45,846","6,913",004
r1,2026-12-20,sign-off (release run from a clean checkout),+40.3,0,+7.3,0,0,"53,080","7,370",005
r1-record,2026-12-20,sign-off of the r1 build with --record: SIGNOFF PASS,+40.3,0,+7.3,0,0,"53,080","7,370",006
r1-pair,2026-12-20,pair sign-off (views with scan arcs): 23 passed and 6 failed,,,,0,0,"3,615 (own)",,006
h-before,2026-12-20,"sign-off slack, electrical and power (main at eb2ddc1)",+29.6,0,+4.2,,,"52,413","7,429",007
h-a1,2026-12-20,sign-off slack and electrical,+36.9,0,+2.9,,,"48,846","7,208",007
h-after,2026-12-20,"sign-off slack, electrical and power",+37.2,0,+1.8,,,"48,051","7,162",007
h-before2,2026-12-20,fill (flow report; main at 2ee87ce),+31.9,0,+7.3,,,"51,842","7,390",007
h-m,2026-12-20,sign-off slack and electrical (after the second merge of main),+35.4,0,+6.4,,,"47,819","7,128",007
n1,2026-12-20,block to views on a new machine (flat timing script; no block sign-off),+23.5,0,+6.0,,,"52,413","7,429",008
n1-pair,2026-12-20,pair to flat timing without the second M6 track set; layout checks of the sign-off command pass,,,,,0,"3,616 (own)",,008
a,2026-12-20,"make signoff --record from a clean clone: block SIGNOFF PASS, model check failed (scan_in[11] 11.0 ps)",+35.4,0,+6.4,0,0,"47,819","7,028",009
b,2026-12-20,pair on the block of run a with a new latency table: SIGNOFF PASS with --record,+66.7,0,+16.3,0,0,"3,618 (own)",264,009
c,2026-12-20,block from placement with the scan port buffers at their pins: model check passes (2.46 ps),+27.5 (flow),0,+7.0 (flow),,,"46,446",,009
r2,2026-12-20,"release run from a clean checkout of 838521f: block SIGNOFF PASS, pair failed its record only",+36.2,0,+3.0,0,0,"46,446","6,953",010
r3,2026-12-20,release 1.0 from a clean checkout of 271ec21: SIGNOFF PASS on block and pair with --release,+36.2,0,+3.0,0,0,"46,446","6,953",010
m1,2026-12-20,"final from a clean clone of cd283da (THREADS=4); a copy of its build folder under a fresh clone redoes nothing, and a comment added to the placement script redoes placement, with the 15 stages after it named in a dry run",+27.5 (flow),0,+7.0 (flow),0,0 (router),"46,446",,011
e1,2026-12-20,"metal-only change on a base with spares, by hand: core side in a rescaler group, one inverter on the w1c_req[2] crossing",+22.3 (flow),0,-12.0 (flow),0,0 (router),"47,517",,013
e2,2026-12-20,the same with the group's delay cell on that crossing,+22.3 (flow),0,-0.4 (flow),0,0 (router),"47,517",,013
e3,2026-12-20,and its buffer: every new path met; res_ready ran 50 um to the rescaler group,+22.3 (flow),0,+7.1 (flow),0,0 (router),"47,517",,013
e4,2026-12-20,core side in the result port group next to res_ready: four new paths missed hold at FF,+22.5 (flow),0,-7.5 (flow),0,0 (router),"47,517",,013
e5,2026-12-20,delay cells and buffers of the AXI side and the next groups on the crossings and res_ready,+22.5 (flow),0,+6.3 (flow),0,0 (router),"47,517",,013
e6,2026-12-20,the AXI side's spare AND as a second buffer: new paths +11.5 ps at worst,+22.5 (flow),0,+7.1 (flow),0,0 (router),"47,517",,013
c2,2026-12-20,"make signoff --record from a clean clone of b20a9e2: base, change and pair recorded",+31.1,0,+5.0,0,0,"47,517","7,054",012
r4,2026-12-20,"release 1.1 from a clean checkout of 3c6443a: SIGNOFF PASS with --release on the base, the changed block and the pair",+31.1,0,+4.8,0,0,"47,517","7,054",014
p0,2026-12-20,"release 1.1 rebuilt from a clean clone of 3c6443a, sign-off power on the changed block: 71.279 mW, logic 32.375 mW",,,,,,"47,517","7,054",015
g1,2026-12-20,"SRAM clock gates, hung by the old estimate: macro pins 1 to 26 ps behind the registers",+32.5 (flow),0,+6.7 (flow),,,"47,690",,016
g2,2026-12-20,"SRAM clock gates beside their pins, hung by the measured gate delay: 60.344 mW, logic 32.274 mW",+21.7 (flow),0,+6.8 (flow),,,"46,965",,016
x1,2026-12-20,"g2 with power recovery by sizing after the tree: taken back by the router, stopped at the tree step",+14.0 (tree step),0,+2.8 (tree step),,,,,017
x2a,2026-12-20,"clock tree without BUFx16f: logic 32.425 mW",+23.5 (flow),0,+6.0 (flow),,,"47,264","7,003",017
x2b,2026-12-20,"clock tree of BUFx4 and BUFx8 only: logic 32.154 mW, kept",+24.3 (flow),0,+5.3 (flow),,,"47,460","7,009",017
i10,2026-12-20,"static IR drop of release 1.0, the block rebuilt from 271ec21 (sign-off, ir only): 0.71% (4.94 mV, VDD)",,,,,,"46,446","6,953",018
i11,2026-12-20,"static IR drop of the base of release 1.1 (3c6443a): 0.87% (6.11 mV, VSS), at the same place as in i10",,,,,,"47,517","7,054",018
i11e,2026-12-20,"static IR drop of the changed block of release 1.1: 0.87% (6.11 mV, VSS), the base's map unchanged",,,,,,"47,517","7,054",018
a1,2026-12-20,"activation input register on the counter's clock gate, x2b's tree: logic 31.644 mW, cell area 7,064.7 um2 over the goal; not kept",+24.1 (flow),0,+8.0 (flow),,,"47,921","7,065",019
a2,2026-12-20,"the same RTL with g2's tree: cell area 7,090.7 um2; stopped before power",+20.9 (flow),0,+7.0 (flow),,,"48,421","7,091",019
r5,2026-12-20,"make signoff --release on d31dea2 outside the project's parent folder: block passed all but the logic power goal and the stale record, pair flat timing failed on a stale latency table; stopped",+31.9,0,+6.8,0,0,"47,460","7,009",020
r6,2026-12-20,"make signoff --record on 8ac9a58: block SIGNOFF OPEN (logic power goal), figures recorded; pair latency oscillated by 2.4 ps, stopped before the pair's sign-off",+31.9,0,+6.8,0,0,"47,460","7,009",020
r7,2026-12-21,"release 1.2, make signoff --release on c465c83: block SIGNOFF FAIL on the open logic power goal alone, 28 passed; pair SIGNOFF FAIL on levels alone, 28 passed",+31.9,0,+6.8,0,0,"47,460","7,009",020
b0,2026-12-21,"clock tree, release 1.2 RTL at 833 ps (grade baseline; r7 timed again at 833 ps: -80.8 ps, 624 endpoints)",-83.0,"-15,170",+4.8,,,"48,541","7,244",021
b1,2026-12-21,"final and pair, release 1.2 RTL at 833 ps with the scan_en setup cut and rst_n's cell at its pin: timing met, SLVT 32.5% over the limit",+12.8,0,+8.0,0,0,"49,215","7,195",022
c1,2026-12-21,"final and pair, retimed RTL at 833 ps; its sign-off runs stopped (rebuilt under them by a make with another THREADS)",+10.6,0,+7.6,0,0,"51,283","7,639",022
c2,2026-12-21,"clock tree, retimed RTL with synthesis at 10% derate: no slack gained for 75 um2 more, stopped",-36.5,-414,+4.4,,,"51,749",,022
r8,2026-12-21,"make signoff --record on fcf30d8: oise_mxu and oise_mxu_1200 SIGNOFF PASS (28 each), rows written; Liberty check and pair flat timing failed and were fixed; the pair's sign-off on the rebuilt GDS failed levels, block reruns stopped",+31.8,0,+6.8,0,0,"51,276","7,642",023
r9,2026-12-21,"release 1.3, make signoff --release on 430d5db: oise_mxu and oise_mxu_1200 SIGNOFF PASS (29 each), 18 of 18 own steps; pair --record then --release on its build at ccbf2c1: mxu_pair and mxu_pair_1200 SIGNOFF PASS (29 each)",+31.8,0,+6.8,0,0,"51,276","7,642",023
f1,2026-12-21,"flat timing of run r9's block and pair, each gate input timed alone: the reset's crossing into axi_clk at FF +14.3 ps alone and +9.2 ps in the pair (was -5.6 and -10.7), every endpoint of the pair met at both grades",+13.5,0,+7.1,,,,,024
k0,2026-12-21,"compact outline with release 1.3's 5.4 um straps, to the tree only, to judge the grid: 0.85% / 0.79% drop after the tree at 0.1 activity, against 0.68% / 0.61% at 4.32 um",,,,,,,,025
k1,2026-12-21,"compact derivative, first layout to GDS at 833 ps on 308f177; oise_mxu_compact_1200 SIGNOFF PASS with --record (28 passed)",+16.0,0,+6.6,0,0,"51,435","7,716",025
kp1,2026-12-21,"compact pair of two k1 blocks, latency table measured and settled in one step; flat timing of every endpoint passes (setup +5.3 ps SS, hold +3.6 ps FF)",+5.3,0,+3.6,0,0,,,025
r10,2026-12-21,"release run on e97d3e5, not finished: the damaged close_buf proof's prover stayed up 61 minutes after its verdict, and the machine stopped during the last two pair sign-offs; its build was lost",,,,,,,,026
r11,2026-12-21,"release 1.4, make signoff --release on 277a5ee: all six configurations SIGNOFF PASS (29 passed each), 38 of 38 steps; release 1.3's files equal r9's, the derivative's equal k1's (figures of the derivative)",+22.2,0,+5.2,0,0,"51,435","7,716",026
t0,2026-12-21,"long-token derivative, placement at 6 threads (pins and band faults found and fixed), act_valid to act_ready_port the one failing endpoint",-45.6,-45.6,+15.4,,,"49,739",,027
t1,2026-12-21,"long-token derivative to GDS at the release settings; floorplan check failed on a control spare group among 9 control cells in weight channel 0",+34.4,0,+6.5,0,0,"50,524",,027
t2,2026-12-21,"spare anchors moved out of the channel; global routes overflowed by 20 at A0's and A1's pin face",,,,20,,,,027
t3,2026-12-21,"5 um keep-out on A0's and A1's pin face, A2 and the weight row 2 um east; no overflow, closed at 938 ps; long-token pair laid out on it",+27.8,0,+7.3,0,0,"50,860","7,718",027
i0,2026-12-22,"long-token pair of release 1.4's M8 pins at five bump alignments, scratch sign-off runs of power and drop with the blocks at 62.9 mW: VDD 1.80% centred with a column over the blocks, 2.33% at the worst alignment",,,,,,,,028
i1,2026-12-22,"M8 pins 1.7 um every 5.4 um on the long-token block; global routing stopped on the log's words for an intermediate overflow, with no edge over all tracks",,,,,,,,028
i2,2026-12-22,"M8 pins on all three outlines, routed; pair drop at the worst alignment 1.72/1.48% (release 1.3's pair at 833 ps), 1.59/1.96% (compact), 1.81/1.09% (long-token), VDD/VSS",+36.6,0,,0,0,,,028
q1,2026-12-22,"record pass on 52d0428 at THREADS=8: the three outlines and their pairs, latency tables measured and settled, figures recorded (long-token block's figures)",+41.5,0,+4.5,0,0,,"7,648",028
r12,2026-12-22,"release run on b9af576, stopped: rebuilt q1's files to the byte; the flat timing self-test without the timing hook no longer failed on two pairs",,,,,,,,028
r13,2026-12-22,"release run on 31fc585, stopped: our flat timing of the compact pair at SS -0.7 ps on act_north_valid to act_ready's register; a block sign-off killed when memory ran out",,,,,,,,028
r14,2026-12-22,"release run on f8b920c, clean checkout, empty build: 59 of 59 steps passed, SIGNOFF PASS on all eight configurations",+41.5,0,+4.5,0,0,"51,409","7,648",028
