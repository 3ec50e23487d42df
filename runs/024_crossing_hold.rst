024: hold of the reset crossing into axi_clk, flat timing against sign-off
==========================================================================

``core_reset_seen`` is the ``axi_clk`` register that keeps the AXI slave
closed while the core is in reset. Its input joins the core reset stages on
``clk``, among them the five copies of the reset (``rst_input_n``,
``rst_engine_n``, ``rst_column_n``, ``rst_output_n``, ``rst_weight_n``),
which synthesis gathered in an OR3 and an OR5. The constraints give every
path between ``clk`` and ``axi_clk`` 40 ps of hold uncertainty, 10 ps of
margin and 30 ps for the two clock pins at integration.

Every figure below comes from run r9's build, the release 1.3 layout, at FF
and 938 ps unless a line says otherwise, and run f1 is our flat timing of
that build after the fix. Our flat timing in r9 gave
-5.6 ps of hold on ``rst_engine_n`` to ``core_reset_seen`` for the block
alone and -10.7 ps in the pair (-4.5 ps at TT), while the sign-off command's
timing of the block gave +6.8 ps or more at every FF endpoint.

What was compared
-----------------

The 12.4 ps between -5.6 and +6.8 ps compares two endpoints. Sign-off's
+6.8 ps is at ``u_result_out.res_data_port[120]$_DFF_P_/SI``, and at
``core_reset_seen`` its worst path starts at ``rst_stage_n`` with +9.9 ps.
Its report lists only the worst path of each endpoint, so we ran its timer
ourselves on the inputs its script names (openroad, its libraries and its
database, its own extraction, the functional constraints at 938 ps, and the
propagated clocks and on-chip variation that its script sets) and read the
path from ``rst_engine_n``. That session gives exactly the report's +6.846 ps
worst and +9.89 ps at ``core_reset_seen``, and +12.29 ps on the path itself.
On one path the two timings are 17.9 ps apart.

Lines of the two reports, the clock tree left out (ps)::

    our flat timing in r9 (layout tool's timer, views' parasitics)
      161.51 ^ u_ctrl.rst_engine_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       32.43  193.94 ^ u_ctrl.rst_engine_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3.21  197.22 ^ _080786_/Y (OR3x1_ASAP7_75t_L)
        9.41  206.90 ^ _080787_/Y (OR5x2_ASAP7_75t_L)
        6.45  213.35 ^ u_axi_regs.core_reset_seen$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      185.32 ^ u_axi_regs.core_reset_seen$_DFF_P_/CLK, 40.00 inter-clock uncertainty
       -6.32 library hold time, slack -5.65

    sign-off's timer on its own inputs
      159.97 ^ u_ctrl.rst_engine_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       32.28  192.25 ^ u_ctrl.rst_engine_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       11.30  203.61 ^ _080786_/Y (OR3x1_ASAP7_75t_L)
       21.01  224.91 ^ _080787_/Y (OR5x2_ASAP7_75t_L)
        6.60  231.51 ^ u_axi_regs.core_reset_seen$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      185.73 ^ u_axi_regs.core_reset_seen$_DFF_P_/CLK, 40.00 inter-clock uncertainty
       -6.51 library hold time, slack +12.29

The clock paths, the register and the wires agree within 1.6 ps. The two OR
gates take 20 ps less in our timing.

Cause
-----

Our flat timing runs in the layout tool's timer, which by default times the
inputs of a gate that carry one signal as switching together. The functional
constraints hold ``scan_en`` at 0, so every reset copy loads ``rst_stage_n``
and all of them carry one signal. The timer then let the OR3 and the OR5 rise
as if three and five inputs rose at once (3.2 and 9.4 ps against 11.5 and
21.0 ps with one input at a time). The layout flow leaves ``scan_en`` free,
so the copies differ there, and neither the flow's own reports (+7.0 ps of
hold in the final report) nor its hold repair saw the effect. The views
already switch this timing off; flat timing did not.

Sign-off's figure is the right one. The kit's tables give each arc with one
input switching, which is how sign-off's timer and the hand-off Liberty
models read them. Nor do the copies switch together: at FF their earliest
edges reach the OR3 at 193.9, 198.3 and 208.3 ps, up to 14 ps apart, where
each edge itself takes about 16 ps.

The contributions, each step changing one thing from the line above
(``rst_engine_n`` to ``core_reset_seen``, block alone):

==================================================  ========  ==========
timing                                              slack ps  change ps
==================================================  ========  ==========
our flat timing in r9                                  -5.65
each gate input timed alone                           +14.27      +19.92
sign-off's extraction in place of the views' SPEF     +12.32       -1.95
sign-off's timer, libraries and library order         +12.29       -0.03
uncertainty, CRPR, derates, mode, corners, axi_clk    +12.29        0
sign-off's worst at the endpoint (``rst_stage_n``)     +9.89       -2.40
sign-off's worst endpoint (``res_data_port[120]``)     +6.85       -3.04
==================================================  ========  ==========

The sum, +12.50 ps, is the 12.4 ps between the rounded figures. The other
candidates give nothing on this path. Both timings read the same functional
constraints with ``::flow_layout`` unset and show 40.00 ps of inter-clock
uncertainty. ``axi_clk`` is a clock of its own at the block's port, not a
generated one, so the two clocks share no path and CRPR is 0.00 ps in both.
Derates come from the same file. Our session loads the FF libraries alone,
and with SS, TT and FF loaded together it still reads -5.65 ps. The mode
matters only because ``scan_en`` held at 0 is what makes the copies one
signal: with it free, the tool's default timing gives +14.27 ps as well.

Fix
---

Flat timing now sources a hook of the layout tool, beside the views' own,
that times each gate input alone. With it the block alone has +14.3 ps on the
path, +12.3 ps at ``core_reset_seen`` and +7.3 ps at worst, at
``res_data_port[120]/SI`` as in sign-off (+6.8 ps). Endpoint by endpoint,
hold at FF then agrees with sign-off within -2.7 to +7.2 ps on the 14,550
register-to-register endpoints (median +0.6 ps), where before it fell to
-15.6 ps. The 2 ps left on the crossing is the extraction: the hand-off SPEF
puts the launching register 1.5 ps later than sign-off's own.

In the pair the same path goes from -10.7 to +9.2 ps. It stands 5.1 ps below
the block alone because the pair's clock buffers bring ``axi_clk`` to
``u_south``'s register 29.7 ps later than the block's own ports do and
``clk`` to ``rst_engine_n`` only 24.6 ps later. That skew is real, and the
40 ps still covers the parent's 30 ps at the pair's pins.

The flat check of the pair now judges every endpoint, setup and hold, in
each mode and corner, and keeps the figures between the blocks. It fails on
any negative slack and on a register without a clock or an endpoint without
a check. Its self-test adds two damaged inputs: constraints that stop the
clock of ``core_reset_seen`` in ``u_south`` (fails on the unclocked
register), and a run without the hook, which fails with -10.7 ps of hold at
FF on ``u_south``'s ``rst_engine_n`` to ``core_reset_seen``.

Results
-------

Flat timing of r9's pair after the fix, worst slack over all 37,716
endpoints (37,748 in shift), with r9's figures before it:

===========  ==================  ==================  ==================
case         setup, 833 ps       setup, 938 ps       hold
===========  ==================  ==================  ==================
func SS      +13.5 (was +7.3)    +118.5 (+112.3)     +20.9 (+10.5)
func TT      +95.4 (+90.7)       +200.4 (+195.7)     +13.2 (-4.5)
func FF      +137.5 (+133.3)     +242.5 (+238.3)     +7.1 (-10.7)
shift SS     +5,576.7            +5,576.7            +20.9
shift FF     +5,759.6            +5,759.6            +7.1
===========  ==================  ==================  ==================

No endpoint is below zero in any case. The worst setup path is
``act_north_valid`` into ``act_ready_port`` at SS, where the pair's sign-off
gave +13.3 ps at 833 ps and +118.3 ps at 938 ps. The worst hold path at FF is
another ``clk`` to ``axi_clk`` crossing, ``status_nonfinite`` into
``nonfinite_copy`` in ``u_south`` (+7.1 ps). The paths between the blocks are
unchanged: setup +282.0 ps at 833 ps and +387.0 ps at 938 ps at SS, hold
+174.7, +119.7 and +84.6 ps at SS, TT and FF, over 1,311 endpoints. The block
alone has hold +20.9, +13.2 and +7.3 ps at SS, TT and FF, against sign-off's
+20.0, +12.6 and +6.8 ps.

The reset crossing against its 40 ps of uncertainty, at FF:

================================  ============  ============  ============
path to ``core_reset_seen``       block, ours   block, sign-  pair, ours
                                                off's timer
================================  ============  ============  ============
from ``rst_engine_n``             +14.3         +12.3         +9.2 (south),
                                                              +9.9 (north)
from ``rst_stage_n``              +12.3         +9.9          +7.2 (south),
                                                              +7.9 (north)
================================  ============  ============  ============

At SS and TT the worst path into ``core_reset_seen`` starts at
``rst_weight_n``: +43.1 and +22.6 ps for the block alone (sign-off +39.5 and
+20.0 ps), +35.3 and +16.2 ps in the pair. Our figure at this endpoint stays
2.4 to 3.6 ps above sign-off's at every corner, which is the extraction
again. The crossing meets the constraints' 40 ps in the block and in the pair
at every corner, so no delay cell is proposed. With 7.2 ps left in the pair
at FF, the compact outline must be timed the same way once it is laid out.

Not run or not checked
----------------------

- The compact outline of release 1.4 does not exist yet, so the crossing was
  checked on release 1.3's outline only.
- At the block's output ports our timing reads 3.4 to 19.6 ps less slack
  than sign-off, in hold and in setup. The port budgets' helper picks its
  reference register in each timer by its own means
  (``u_act_in.wr_data[89]`` in ours, ``u_rescale.weight_channel[1]`` in
  sign-off's, for ``clk`` at FF). Ours is the smaller slack, and this was not
  taken further.
- We ran sign-off's timer at FF alone. At SS and TT we read its reports
  (the worst figures and the endpoint ``core_reset_seen``), and the pair
  only by its sign-off's worst setup, since that sign-off times the blocks
  by their views.
- The views' SPEF is extracted without the cut resistances that sign-off's
  extraction gives the vias (the kit's LEF has none). It was left as it is,
  since the views belong to the layout flow.
- Run f1 was ``make pair-flat-timing`` at ``FLAT_PERIOD_PS`` 833 and 938, as
  ``pair-flat-timing-grades`` sets them, on a copy of r9's build, with ``-o``
  on the pair's and the block's netlists so that nothing of the layout was
  made again. It was not part of a full ``make signoff``.
