027: the long-token derivative's RTL, outline and layout, runs t0 to t3
=======================================================================

Release 1.5's derivative, ``oise_mxu_long``, is release 1.3's RTL with
``BUFFER_ROWS`` = 256 (Oise-MXU specification, section Release 1.5). These
runs took it from synthesis to a routed block and a routed pair at 938 ps, on
commits from ``f7de5c0`` (RTL freeze) on. Every figure of release 1.3 below is
from release run r11, whose layout is closed at 833 ps.

Release 1.3's netlist
---------------------

With the parameter in the RTL, synthesis of release 1.3's configuration gives
``build/oise_mxu/synth/synth.v`` with SHA-256 ``777f2d28b53efecb...``, the
bytes of r11's. The compact derivative synthesizes to the same file. After
each change of the shared flow scripts in these runs (the outline settings,
the pins, the spare anchors), release 1.3's and 1.4's floorplan, pin, placed
DEF, placed netlist and scan chain files came out equal to r11's by SHA-256.
The routed layouts and views of releases 1.3 and 1.4 were not rebuilt here,
and the release run compares them.

Synthesis and outline
---------------------

At 938 ps synthesis gives 43,311 cells, and the floorplan counts 6,907.1 um2
of cells once the scan flops are in. Against the 19,551.0 um2 of SRAMs that
starts n = 82 at 53.77% and n = 83 at 52.47%, so the outline is n = 83,
286.848 x 179.28 um.

Runs
----

t0 placed the block at 6 threads to find the floorplan's faults. The pins
stage stopped twice: the north span ran into an M7 strap at 284.3 um, and the
west pins found no M4 track in front of A1 while the pins script still took
out every track in front of an SRAM within 5 um of the edge. The span now ends
at 284 um and the rule holds for SRAMs against the edge only. Placement then
stopped on a register band with no full row, since A0's halo reached past the
span's start, and on ``act_ready``'s register, which the script put at its
west pin inside A1. Placed, t0 had one failing endpoint, ``act_valid`` to
``act_ready_port`` at -45.6 ps.

t1 is the first complete layout, at the release run's settings (``THREADS=8``,
4 router threads). It met setup after the tree and closed at +34.4 ps (SS)
and +6.5 ps hold with no router violation, but the floorplan check found the
first control spare group in weight channel 0 among 9 control cells, one
short of its 10.

t2 moved each spare anchor that global placement leaves among fewer than 50
of its unit's cells to the nearest cell of its part with 100 (release 1.3's
and 1.4's anchors all have 53 or more, and their DEFs did not change). The
control and column groups left the channel, but the global routes after
repair overflowed by 20 at A0's and A1's pin face, x = 41.6 to 43.9 um, where
the map of t1 already showed the block's hottest column.

t3 gives A0 and A1 a 5 um keep-out on their pin face in place of 3 um, moves
A2 and the weight row 2 um east, and starts the north span at 44 um, east of
that keep-out. Global routing then ends with no overflow, and the layout
closes:

============================================  ==================  ==================
figure                                        r11 (release 1.3,   t3 (long-token,
                                              833 ps)             938 ps)
============================================  ==================  ==================
die                                           231.552 x 144.72    286.848 x 179.28
starting utilization, cells and SRAMs         54.5%               52.5%
starting cell density, placeable core         34.0%               24.9%
cells after synthesis                         43,529              43,311
worst setup after placement, ps               -90.0               -94.1
worst setup after the tree, ps                -36.3               +16.4 (met)
worst setup at global route, ps               +22.5               +23.1
hold at global route, ps                      +1.2                -0.05
router's edges over its adjusted capacity     111                 3
gcell edges over all their tracks (our map)   77                  0
detailed routing violations                   0                   0
setup at SS after the ECO, ps                 +15.4               +27.8
hold at SS and FF after the ECO, ps           +17.1, +7.0         +22.8, +7.3
cells, final                                  51,276              50,860
cell area, taps left out                      7,742.2 um2         7,717.9 um2
delay cells, all                              2,542 (224.1 um2)   2,063 (193.8 um2)
of them in the register band                  1,482 (143.5 um2)   1,315 (133.9 um2)
SLVT share (flow)                             13.3%               7.1%
clk at SS after the tree, registers           287.2 to 321.8 ps   296.7 to 329.5 ps
SRAM clock pins ahead of the mean at SS       41.4 to 49.6 ps     36.9 to 47.2 ps
grid drop after the tree, 0.1 activity        0.61%, 0.68%        0.50%, 0.51%
============================================  ==================  ==================

The worst path after placement is the one of release 1.3 and t0,
``act_valid`` to ``act_ready_port`` with ideal clocks. The port budget
counts from the tree's mean arrival, and after the tree every endpoint meets.
The weight read paths from the SRAM pins to the columns, which the plan feared
for the longer die, have room: the columns fill the 50 um between the band
and the weight row, over the SRAMs' read registers in the channels.

The grid figure (``make placed-ir``, every cell at an activity of 0.1, VDD
and VSS) compares grids, not power. At release 1.3's 5.4 um strap pitch the
derivative's grid drops less than release 1.3's, because its logic stands at
a lower density, so the pitch stays 5.4 um. The drop in the activation
logic's pocket is read on the sign-off map of the release run.

Our congestion map of t3 has no gcell edge over all its tracks on any layer.
The router's congestion report still names three edges one track over the
capacity that it holds back (0.25 of M2 to M7), two at A1's pin face at
y = 83.5 um, where A1's address pins end, and one on M6 over bank 0 half 1;
all have free tracks, and the detailed router closed them.

Pair
----

The long-token pair abuts two t3 blocks north to south in a ring of 8.64 um,
as release 1.3's pair does, and joins all 1,312 crossing nets by abutment.
Its latency table was measured on its own routed pair, written, and the pair
laid out again on it (``make OUTLINE=long pair-latency``); the feed points
come from the routed pair's M9 straps. Flat timing of every endpoint passes
(setup +28.2 ps at SS, hold +5.4 ps at FF).

The first recorded sign-off run of ``mxu_pair_long`` failed the drop: VDD
fell 2.21% (15.4 mV) against the pair's 2.0%. The solver takes each block's
current at the block's centre, and the bump array, the largest one centred
on the die, had six columns on the long pair's 304.1 um, so the blocks'
centre line ran between two columns, 22 um from each. Release 1.3's and the
compact pair, 248.8 and 221.2 um wide, have five columns and one of them over
that line. The feed point script now keeps an odd number of columns, as a
parent that aligns its bumps with the column of blocks would; release 1.3's
and 1.4's feed points come out unchanged. With five columns the long pair's
VDD drop is 1.80% (12.6 mV) and VSS 0.99%.

Not done in these runs
----------------------

The sign-off figures of ``oise_mxu_long`` and ``mxu_pair_long`` are recorded
by the sign-off runs that follow, and the release run signs off all eight
configurations. The routed layouts of releases 1.3 and 1.4 were not rebuilt
in these runs. The spare group check, the keep-out on the pin face and the
north span are held by the floorplan check, which passes on t3 (36 of 36) and
fails on each of its 34 damaged inputs.
