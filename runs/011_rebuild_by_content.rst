011: rebuild by content, run m1
===============================

Only synthesis was stamped by content. Every other stage of the block, the
pair and the early views was redone by make on file dates. When the work tree
is laid anew over a kept build folder, every committed script is newer than
the databases. So make redid the floorplan, the power grid, the pins,
placement and its picture although nothing had changed, and ``make final``
would have redone the whole layout. A build folder copied with ``cp -r`` gets
new dates in the order of the copy, so there the outcome depended on that
order.

Every stage now depends on its stamp alone (the ``stamp`` macro in the
Makefile, ``scripts/stamp.py``). The stamp is a digest of the committed files
that the stage reads (its script, the library files it sources, its hook and
its constraints), of the settings make passes to it (``THREADS``, the layout
command with its thread count, the tool's version, the platform folder, and
the outline for the floorplan), and of the stamp and the build record of each
stage before it. A stage that succeeds writes its record beside the stamp
(``STAMP.done``), with the digest it was built from and the time. The stamp is
dated to 2000 when the record holds its digest and to now when it does not, so
the dates of the outputs never decide. Since the record carries the time, a
stage that is built again from the same inputs (after its database was
deleted, say) still changes the stamps of every stage after it. Side outputs
such as the DEF, the placed netlist and the scan chains are grouped with
their database, so a missing one redoes its stage.

What was run
------------

All builds used ``THREADS=4``. The old rules were run in a clone of
``f693ab8`` and the new ones in clones of ``cd283da``. Each restore copied
the build folder of a clean clone with ``cp -r``, either after the clone was
made (a1) or before a fresh clone was made over it (a2).

- Old rules: ``make place`` in a clean clone, then a1 and a2 with
  ``make place``.
- Run m1: ``make place`` (1 min 44 s) and then ``make final`` (4 min 57 s) in
  a clean clone of ``cd283da``.
- (a) a1 and a2 of m1 at placement, each with ``make -n place`` and
  ``make place``. Then a1 and a2 of m1 at ``final``, each with
  ``make -n final`` and ``make final``.
- (b) In the a1 copy at ``final``, a scratch commit added a comment line to
  ``flow/oise_mxu/place.tcl``. Then ``make -n final`` ran, ``make place``, and
  ``make -n final`` again, and the commit was dropped.
- In the a2 copy at ``final``: ``make early-views``, the early pair's
  placement (the sub-make of ``make early-pair`` without its sign-off run) and
  ``make pair-final`` (59 s), each twice. Block and pair were then copied
  together under a fresh clone (a2). There ``make -n final pair-final`` and
  ``make final pair-final`` ran, then the scratch commit of (b) with
  ``make -n final pair-final``.
- In the block and pair copy: ``make route-pictures report-delay-cells
  equiv`` and the cell models of the scan check, each twice.
- In the a2 copy at placement, ``floorplan/pdn.odb`` was deleted and
  ``make -n place`` and ``make place`` were run. Then ``make -n place
  THREADS=2`` was run.

Results
-------

=============================================  ========================  ==========================
case                                           old rules (date)          new rules (content)
=============================================  ========================  ==========================
a1, ``make place``                             nothing redone, 1.1 s     nothing redone, 2.3 s
a2, ``make place``                             floorplan to placement    nothing redone, 2.3 s
                                               and picture, 32.6 s
a1 and a2 at ``final``, ``make final``         not run                   nothing redone, 8.1 s and
                                                                         6.8 s
block and pair, a2, ``make final pair-final``  not run                   nothing redone, 10.3 s
comment line in ``place.tcl``, ``make place``  not run                   placement and its picture,
                                                                         28.7 s
``pdn.odb`` deleted, ``make place``            not run                   power grid, pins,
                                                                         placement, picture, 38.2 s
=============================================  ========================  ==========================

With the old rules, a1 redid nothing only because the copy happened to write
every database after the files it was made from. A no-op run now costs a few
seconds, which is mostly one Python start per stamp.

In (a), ``make -n place`` printed the six stamp commands and nothing else,
and ``make -n final`` printed 22::

    python3 scripts/stamp.py --stage build/oise_mxu/stamps/synth designs/oise_mxu.json ...
    python3 scripts/stamp.py --stage build/oise_mxu/stamps/floorplan flow/oise_mxu/floorplan.tcl ...

In (b), ``make place`` printed the following. The layout command is
shortened to its make variable::

    build/oise_mxu/stamps/place: inputs changed since its last build
    mkdir -p build/oise_mxu/place
    BUILD_DIR=build/oise_mxu ... $(PNR) flow/oise_mxu/place.tcl > build/oise_mxu/place/place.log 2>&1 || ...
    python3 scripts/stamp.py --done build/oise_mxu/stamps/place
    build/oise_mxu/stamps/place_picture: inputs changed since its last build
    QT_QPA_PLATFORM=offscreen ... openroad -no_init -no_splash -exit scripts/layout_picture.tcl > ...
    python3 scripts/stamp.py --done build/oise_mxu/stamps/place_picture

Synthesis, floorplan, power grid and pins were left alone. Placement gave the
same summary as m1 (no negative setup slack, hold +8.23 ps, 45,152 cells).
Before that run, ``make -n final`` named placement and 15 stages after it as
changed since their last build (cts, groute, route, eco, finish, final_gds,
model_ss, model_tt, model_ff, sdc_func, sdc_shift, views_gds, views_manifest,
final_picture, floorplan_picture), and after it the same 15. The copies of the
pin order and the pin positions into the views were not named.
On the copy with the pair built, the same change named every stage of the
pair except its synthesis, which reads only the RTL and the pair's
constraints.

After ``pdn.odb`` was deleted, ``make -n place`` listed the power grid alone.
The real run redid the power grid, then pins, placement and the picture,
because the power grid's new record changed their stamps. ``THREADS=2`` named
every stage from synthesis on, and ``THREADS=4`` again named none.

Shown by a real run: synthesis to placement and its picture in (a) and (b),
and in (a) every stage of ``make final`` and of the pair. The early views,
the early pair's placement, the congestion map, the globally routed picture,
the delay cell report, the cell models and the equivalence check were run
twice, and the second run redid nothing, but they were not copied. Shown only
by a dry run: the stages after placement and the pair's stages in (b).

Weak points
-----------

- A dry run does not show the stages after one that is redone only because an
  output is missing, since the record that would change them is written by the
  real run (the ``pdn.odb`` case above).
- The kit's files count by the platform folder's path, and the tools by their
  version strings, not by content.
- A build made before this change has no records, so the first run after it
  redoes every stage once.
- A stamp covers only the files named in its call. A script that starts to
  read a new file needs that file added to its stamp.
- The views manifest names the commit at which it was written. A later commit
  that leaves the views' inputs alone keeps the older commit in the manifest.
- The pair's flat timing and the checks run every time, as before, and the
  ECO source copy keeps its own stamp of the earlier kind.
- ``make ci`` and ``make signoff`` were not run, nor any sign-off run. Their
  targets and logs are unchanged. Most stages of their layout steps were run
  one by one as above, and four runs of ``make final pair-final views`` side
  by side on the built copy redid nothing, as the parallel steps of ``make
  signoff`` must after the block's layout. Stages that are due while several
  runs start them at once are not guarded, as before.
