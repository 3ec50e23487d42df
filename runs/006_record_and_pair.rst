006: sign-off with the record, and the pair
===========================================

The block
---------

A second whole sign-off run of the r1 build, with ``--record``, wrote the main
figures to ``runs/signoff.csv``, which is now committed. Every other check gave
the same result as in r1::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oise_mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From here on the record check compares each run with that file. The block is
signed off by this run. Our own Liberty check (``check-models``) is still a
miss and stands in ``signoff/pending``.

The pair
--------

After r1 the block views were written with ``scan_en`` free, so that they
carry the scan ports' arcs, and the pair's port limits were given room for the
latency of the blocks' own clock trees. The pair was then built again on the
r1 block (layout, flat timing, sign-off).

===========================================  ==================================
figure                                       pair
===========================================  ==================================
die                                          248.832 x 306.72 um
own cells (port buffers, clock roots)        3,615
flat chain and pass-through paths, setup     +299.5 ps at SS (func)
flat chain and pass-through paths, hold      +78.5 ps at FF (func and shift)
whole pair flat, setup and hold              +10.5 ps at SS, +7.7 ps at FF
sign-off setup and hold slack                +43.9 ps, +32.8 ps
static IR drop at 147 mW (both blocks)       0.94%, limit 2.0%
sign-off                                     23 passed, 6 failed
===========================================  ==================================

.. image:: ../doc/images/mxu_pair_routed.png
   :width: 300
   :alt: the routed pair, two blocks abutted north to south in a ring of port buffers

The failures::

    FAIL  structure    fail listed: 50 [[allow]] names that match no finding
    FAIL  coverage     fail branches: 89.062 % (at least 90), 228 of 256 covered
    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
    FAIL  gatesim      fail synth/test=pair: fails from ones: %Error: mxu_act_buf.sv:108: Assertion failed
    FAIL  levels       fail oise_mxu: build/signoff/oise_mxu/report.json says FAIL
    ERROR record       error run: runs/signoff.csv has no row for mxu_pair

The structure failure came from a constant-output list copied from the block,
which the pair's netlist (blocks as macros) never shows; the list is gone. The
levels failure reads the r1 block run, which failed only on the missing
record; the block's run with the record passes. Coverage and mutants at this
level come from the pair bench alone, which runs four tokens an instance and
touches little of the register map. The all-ones gate simulation runs the
blocks as RTL, and the buffer-collision assertion in ``mxu_act_buf`` fires
before the reset has acted. These stand in ``signoff/pending`` with their
figures. Not rerun after the fix: structure.

The pair bench then got four more runs (registers, numbers, mixed with two
seeds) that take each instance through the register map, the special-case
tokens and mixed traffic. The sign-off command's coverage and mutant checks on
the pair alone now give 100% of lines and branches and 30 of 30 mutants (19 of
20 in control logic), and their pending rows are gone. The rest of the pair's
sign-off was not rerun with the new bench.
