022: retiming for 833 ps, runs b1, c1 and c2
=============================================

Run b1 laid out release 1.2's RTL at 833 ps once more, now with setup from
``scan_en`` cut in the layout constraints and the port cell of ``rst_n`` held
at its pin (``make final pair-final THREADS=8`` on 60bab1f). Repair closed it:
setup +12.8 ps and hold +8.0 ps in the flow's final report, with the abutted
pair at +6.0 ps at SS. But 32.5% of its cells were SLVT, beyond the 28% limit,
so sizing alone does not close release 1.2's RTL at 833 ps.

The RTL was then retimed unit by unit between the existing registers, after
the review of the plan (R44 to R51 in the review table), and run c1 laid out
the merged RTL (``make route`` and ``make final pair-final THREADS=8
PNR_THREADS=8`` on 2684918). Run c2 was the same RTL with synthesis aiming at
10% of late derate in place of 5%, to see whether a harder synthesis target
would spare repair.

================================  ===========  ===========  ===========
figure                            b1           c1           c2
================================  ===========  ===========  ===========
RTL                               1.2          retimed      retimed
synthesized area, um2             16,570       16,972       17,067
worst setup after placement, ps   0 (met)      -90.0        not kept
worst setup after the tree, ps    +20.7        -33.3        -36.5
worst setup at global route, ps   +15.3        +19.8        stopped
worst setup routed, ps            +12.8        +10.8
hold routed, ps                   +3.4         +1.0
router violations                 0            0
final setup, ps                   +12.8        +10.6
final hold, ps                    +8.0         +7.6
cells, final                      49,215       51,283
cell area, final, um2             7,194.6      7,638.5
SLVT share, final                 32.5%        12.3%
================================  ===========  ===========  ===========

Setup is the flow's own report at SS with ``scan_en`` free. After placement
c1's worst path is from ``act_valid`` through the pick of the next
``act_ready`` into ``act_ready_port``, whose cone was placed away from the
register at the pin, and the columns' first stage. Repair at the tree and at
global route closed both. c2 bought no slack with its 95 um2 of extra
synthesized area and stood 75 um2 higher after the tree, so the synthesis
target stays at 5%.

Timed with its own parasitics in the functional mode with ``scan_en`` held
at 0, c1's routed block has +24.9 ps at 833 ps. The nearest endpoints are the
columns' group sums (+24.9 ps, 25 endpoints within 40 ps) and the rescaler's
scale slices and carry-save product (+25.8 and +26.9 ps). No quantizer,
divider, activation input or control endpoint is within 40 ps, where record
021 had all of them failing.

c1's cell area of 7,638.5 um2 is 72 um2 under the 7,710 um2 goal. Against
b1 it has 844 more flops (+303 um2: 520 for the quantizer's carry-save
product and shift, 208 for the columns' four group sums, the rest in the
rescaler and divider) and 240 um2 more logic, and 170 fewer hold delay
cells. Its SLVT cells sit mostly in the MAC columns (4,217 of 6,289, 34.2% of
the columns' own cells), against 2,799 and 1,057 in release 1.2's quantizer
and rescaler, which now need 601 and 448.

Pair latency table. Release 1.2 settled the table as the mean of two layouts,
because the table moved the pair's layout. With b1's block we built the pair
under three tables. Two tables 2.5 ps apart gave different routes on a few
nets (968 lines of the DEF) and latencies 3 ps apart; the placement was the
same. The pair's router was slack-driven, and the port budgets count from the
table. The pair now routes before it reads its constraints: the same pair
under two tables then gave the same DEF, and the table written from it
equalled the one it was built under. The table and both grades' port bounds
are those of c1 (9a4a19d).

c1's pair at 833 ps, still under release 1.2's table, had +4.9 ps of setup at
SS and +10.3 ps of hold at FF, where release 1.2's pair stood at -52.7 ps at
833 ps.

c1's sign-off runs of both block grades were stopped after 14 minutes and are
not counted: a ``make`` of the pair in the same folder with THREADS=4 took the
new setting as a change of every stage and rebuilt the block under them.
Every step of ``make signoff`` now runs with the one THREADS that built the
layout.
