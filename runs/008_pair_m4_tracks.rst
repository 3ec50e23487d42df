008: the pair without its second M6 track set, n1
==================================================

Once the west and east pins of the block moved to M4, the pair's floorplan
still added a second set of M6 tracks, a quarter pitch above the first, for
the north block's M6 pins. Run n1 built the block (``make final``) and the pair
(``make pair-final``) on a new machine, with 3 threads, to see whether anything
still needs it. The block's LEF has no pin on M6 (523 pins on M4, 1,310 on M5,
1,310 on M7 and the two supplies on M8), so the extra tracks served no pin.

The floorplan now makes only the kit's tracks and checks every signal pin of
both blocks against them instead. In n1 all 6,286 lie on a track. On a copy of
the block LEF with ``res_valid`` moved to M6 the floorplan stops
(``make pair-floorplan-fails``)::

    ERROR: 1 block pins off the pair's tracks, such as u_north/res_valid on M6

The first pair run then stopped at fill, which found no filler for the SLVT
implant. Repair had sized the shared ``scan_en`` port buffer to an SLVT cell
(``input1943``, BUFx2_ASAP7_75t_SL), and the filler list held only LVT and
RVT cells. The same placement made with the old floorplan script, M6 tracks
and all, sizes the same buffer to SLVT, so the n1 block views caused this, not
the tracks. The filler list now takes the SLVT fillers as well.

Flat timing of the pair then failed on the latency table, as it must after a
block rebuild::

    FAIL register latency of clk at ss is 296.2 ps early, the pair's constraints state 305.0 ps

The ``clk`` latency of the blocks behind the pair's tree came out 7.4 to
10.5 ps lower at every corner, and ``axi_clk`` within 0.6 ps. The table was
regenerated on this build to get the figures below and was not committed. It
will be regenerated on the release build.

============================================  ===============  ===============
figure                                        r1-pair          n1
============================================  ===============  ===============
M6 track sets in the pair                     2                1
block pins off the pair's tracks              not checked      0 of 6,286
chain paths, setup at SS (func)               +299.5 ps        +323.5 ps
chain paths, hold at FF (func and shift)      +78.5 ps         +75.7 ps
whole pair flat, setup at SS                  +10.5 ps         +23.5 ps
whole pair flat, hold at FF                   +7.7 ps          +7.4 ps
router violations                             0                0
============================================  ===============  ===============

The sign-off command on the n1 pair, with only its layout checks
(``--only placement,macros,grid,routing,antenna,drc,lvs``), gave::

    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  routing      5 of 5 items passed, 121 s
    PASS  macros       7 of 7 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 3375 s
            note: the deck ran on 155 of the die's 775 windows; --seed draws others
    SIGNOFF PARTIAL mxu_pair (not signed off): 6 passed; not applicable: antenna; ...

With the regenerated table, the timing checks of the pair
(``--only sdc,slack,clocks,electrical``) passed slack (setup +35.2 ps, hold
+13.6 ps, on the block views as given), clocks and electrical, and failed
``sdc``::

    FAIL  sdc          17 of 21 items passed, 389 s
            fail input_delay/func: act_north_data[0], ... [0.1843, 0.6829] ns against the mean
            clock arrival at FF (min at most 0.305, max at least 0.6917); ...

Each port bound of ``signoff/mxu_pair.toml`` equals the value that the
committed table gives at the corner where the bound binds, so any move of the
latency the wrong way fails it. Here the late latency at FF fell by 8.8 ps, and
the maximum input delays fell with it. The bounds must be set again from the
table whenever it is regenerated, on the release build too.

Our Liberty check on the n1 block views (``make check-models-ss``, ``-tt``,
``-ff``) passed at every corner, where r1 had missed on ``res_ready`` by
14.1 ps::

    without res_ready: worst 2.41 ps (scan_in[15] setup)
    PASS port slacks of the model within 5 ps of the extracted netlist at ss

The worst differences were 2.41, 2.76 and 2.45 ps at SS, TT and FF, all on
``scan_in[15]`` setup, and ``res_ready`` itself was within 0.1 ps at SS. The
check's own self-test was not run on n1.

The block's power and IR checks on n1 (``--only power,ir``) passed at
72.3 mW on the workload run, of which 38.9 mW are the SRAMs, with a static
drop of 0.79% (5.6 mV) against 1.0%. In r1 the drop was 0.63% at 72.5 mW.

Antenna is not applicable on this kit. The DRC deck saw a fifth of the die,
and LVS traced the metal to the pins of the cells and of both blocks without
looking inside them. The pair's IR drop, function, equivalence and record
checks were not run on n1, and of the block's sign-off only power and IR. The
whole-pair figures of n1 were timed with the regenerated latency table, so
they don't stand for the committed constraints.
