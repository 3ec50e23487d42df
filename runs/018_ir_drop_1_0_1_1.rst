018: static IR drop of release 1.0 against release 1.1, runs i10, i11 and i11e
==============================================================================

The block's static drop rose from 0.71% in release 1.0 (run r3) to 0.87% in
release 1.1 (runs c2 and r4), on nearly the same power. We compared the drop
maps of both. The worst drop sits at the same place in both releases, at
(32, 29) um in the activation input logic south-west of the block, between
SRAMs A1 and A2. It rose because the new placement put more of the drivers of
the activation SRAMs' write data onto one stretch of row rail there, not
because the block draws more power or because of the spare cells themselves.

What was run
------------

- i10: release 1.0 rebuilt in a clone of ``271ec21`` with ``make final
  THREADS=8`` (synthesis was taken from an earlier build with the same
  synthesis stamp). Its views equal the manifest of r3 in record 010 but the
  GDS, whose size is the same, so the layout is r3's. Then ``signoff run
  signoff/oise_mxu.toml --only ir --out build/signoff-ir -j 4``, which ran the
  workload on the final netlist and the power analysis before the drop
  (17 min).
- i11: the base of release 1.1 from a build of ``3c6443a``, with the same
  command and ``--out build/signoff-ir-base``. The changed block of that build
  has the views of r4 in record 014 but the GDS.
- i11e: the changed block of the same build, ``signoff run
  signoff/oise_mxu_eco.toml --only ir --out build/signoff-ir-eco -j 4``.
- ``scripts/ir_map.py`` on the sign-off outputs of i10 and i11, and again on
  i11 and i11e. R10 and R11 stand for the clones of the two releases::

      python3 scripts/ir_map.py --lef $PLATFORM_DIR/lef/fakeram7_64x256.lef --macro-mw 2.5 \
        --run i10 R10/build/signoff-ir R10/build/oise_mxu/final/final.def \
        --run i11 R11/build/signoff-ir-base R11/build/oise_mxu/final/final.def \
        --pictures runs/images/018

The script reads each rail's voltage at every instance (``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv``), the analysis logs, ``report.json``, the power of
each instance (``power/instances.tsv``) and the final DEF. It prints the worst
points, the drop by 20 um tile, near each SRAM and spare group and by distance
from the M8 supply pins, and the power on each stretch of row rail between two
neighbouring M5 straps. ``--macro-mw 2.5`` adds the 2.5 mW that the analysis
adds to each SRAM, so the power on the map equals the analysis total. The
script stops on a missing file, a voltage it can't read and a log without its
figures. Each was tried on a damaged copy of i10's outputs.

Figures
-------

The items of the ir check in each run's ``report.json``::

    i10   PASS  ir  drop/VDD  0.70529 % (at most 1), 4.94 mV at rebuffer3336 (31.914, 28.89)
                    drop/VSS  0.66671 % (at most 1), 4.67 mV at rebuffer3327 (32.4, 29.16)
    i11   PASS  ir  drop/VDD  0.81557 % (at most 1), 5.71 mV at rebuffer3336 (31.968, 28.89)
                    drop/VSS  0.873 % (at most 1), 6.11 mV at rebuffer3325 (31.86, 29.16)

i10 gives record 010's 0.71% and i11 record 012's 0.87%. i11e gives the same
figures and the same map as i11 to within 0.01 mV in every tile, since the
change moved no cell and the spares it used carry little power.

======================================================  =======================  =======================
figure                                                  release 1.0 (i10)        release 1.1 (i11)
======================================================  =======================  =======================
drop, sign-off figure                                   0.71% (4.94 mV, VDD)     0.87% (6.11 mV, VSS)
worst VDD drop and place                                4.94 mV, (31.9, 28.89)   5.71 mV, (32.0, 28.89)
worst VSS drop and place                                4.67 mV, (32.4, 29.16)   6.11 mV, (31.9, 29.16)
mean drop over all instances, VDD / VSS                 0.65 / 0.62 mV           0.65 / 0.63 mV
power in the analysis                                   71.2 mW                  71.3 mW
VDD rail at y 28.89 um, x 29.62 to 35.02 um             74.7 uW, 13 drivers      107.6 uW, 18 drivers
VSS rail at y 29.16 um, x 29.43 to 34.83 um             74.0 uW, 13 drivers      116.9 uW, 20 drivers
VSS drop at the two M5 straps of that stretch           3.10 / 2.63 mV           3.39 / 3.27 mV
5.4 x 4 um around the worst point                       236 uW, 30 drivers       328 uW, 47 drivers
16 x 16 um around the worst point                       1.35 mW, 173 drivers     1.30 mW, 165 drivers
write-data drivers of the activation SRAMs, all         407, 1.36 mW             386, 1.37 mW
rail stretches above 60 uW, VDD / VSS                   1 / 2                    5 / 3
drop within 5 um of SRAM A0, VSS                        2.92 mV                  4.77 mV
======================================================  =======================  =======================

Where the worst drop is, and why
--------------------------------

In both releases the worst point lies in the activation input logic, on the
two row rails at y = 28.89 um (VDD) and 29.16 um (VSS), halfway between the
M5 straps at x = 29.6 and 35.0 um. Almost all the power there is drawn by the
drivers of ``wd_in`` of the three activation SRAMs, the buffers and inverters
(INVx1 to INVx4, BUFx2 and BUFx3) that take ``u_act_in.wr_data`` to them.
Every bit of the write data toggles at the data rate and reaches all three
SRAMs over long wires, so these drivers take 3.3 uW each on average and up to
7 uW, where the median cell of the block takes 0.4 uW. They gather in a
cluster of about 16 x 16 um, and the 5.4 x 4 um box around the worst point
draws about 11 W/mm2 in release 1.0, against 1.4 W/mm2 over the block outside
the SRAMs.

The drop there is made of two parts. About 3 mV is the common drop of the
grid from the M8 pins down to the M5 straps in that corner. The rest, 1.8 to
2.8 mV, is on the 18 nm M1 and M2 rails between two M5 straps 5.4 um apart,
and it follows the power of the cells on that stretch. Over all rail stretches
of the block the worst drop and the power on the stretch correlate at 0.81 to
0.83 in both releases, and the worst stretch of each rail is the one with the
most power. The distance to the M8 supply pins does not matter here. The worst
VDD point lies under a VDD pin, and the worst VSS point 3 um from a VSS pin.

Release 1.1 placed the same logic again with the spare groups added after
global placement, and every cell moved (record 012). The cluster as a whole
draws the same power as before (1.30 against 1.35 mW in 16 x 16 um), but
more of its drivers ended on the same two rails between the same pair of
straps: 20 instead of 13 on the VSS stretch, with 58% more power, and 47
instead of 30 drivers in the 5.4 x 4 um box. The drop at the straps rose by
about 0.5 mV and the drop along the rail by about 1 mV. The spare cells are
not in this spot. The nearest groups, ``spare_act_path_0`` at (27, 14) and
``spare_act_path_1`` at (42, 46), lie more than 10 um away, and all 340
spare cells together draw 44 uW (their flops' clock pins).

A second spot appeared in release 1.1. The clock buffer of SRAM A0
(``u_act_buf_u_sram_a0_u_macro_clock_buffer``, BUFx12f, 22.8 uW) moved from
(52.3, 110.2) to (38.0, 104.0), and its rail there reaches 4.77 mV, where
that 20 um tile had 2.27 mV before.

Release 1.1 stays within the block's 1.0% (7.0 mV), with 0.9 mV to spare. The
two releases give roughly 0.03 mV per uW on the worst VSS stretch, so about
25 uW more there, four or five more of these drivers, would reach the limit.
Release 1.2 is placed anew and this spot will move again. Two changes would act
on it directly, and neither was tried: M5 straps at half the pitch over the
activation input logic, which quarters the rail part of the drop for the same
cells, or a lower placement density for the write-data drivers.

Pictures
--------

Made by ``scripts/ir_map.py`` from runs i10 and i11, each square of 2 um
coloured by the worst instance in it, with the SRAMs drawn as outlines and the
spare groups as black squares:

- ``runs/images/018_i10.png``: VDD and VSS drop of release 1.0.
- ``runs/images/018_i11.png``: the same for release 1.1, on the same scale.
- ``runs/images/018_i10_i11.png``: the change from i10 to i11 in each square.
  Changes within 0.25 mV are white, and the placement differs everywhere, so
  most squares move by up to 1 mV either way.

Not checked
-----------

The SRAM power rests on the typical-only abstract model, and the drop figures
are estimates to that extent. The per-stretch figures count each instance at
the place where the analysis reports its supply pin, and a stretch ends at
the next strap of the same net whatever lies between. The 0.03 mV per uW is a
slope through two points, not a fit. The pair's drop (0.92% in release 1.0)
was not run again, and the maps of i11 and i11e were compared by figures and
tiles only, with no picture.
