Runs
====

One row per run of the block's flow that decided something, with a record of
its own beside this file. Timing is at SS (0.63 V, 100 C) with 5% derates and
28 ps setup uncertainty, from the stage's own parasitics (placement estimates
before routing). Hold is the worst hold slack, at SS with ideal clocks up to
p4, and at FF in either mode from r1 on. Area is the standard-cell area without the seven SRAMs (10,893 um2), taps included from p4 on.
An empty field was not measured at that stage.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
