013: STATUS.DONE as a metal-only change, runs e1 to e6 and c2
================================================================

Release 1.1 adds STATUS bit 2, DONE. The RTL change is a patch in ``eco/``,
and ``flow/oise_mxu/metal_eco.tcl`` makes it on the base's final database
from spare cells alone. The script finds what it reads from registers and
ports of the base (the STATUS write enable behind ``w1c_req[0]`` and
``w1c_req[1]``, the STATUS read select and ``read_start`` behind
``read_data[1]``, the inverted ``axi_rvalid`` behind ``axi_rdata[0]``,
``res_valid``, ``res_ready`` and the engine's reset), and it stops if a gate
there is not the one the change was written for. It takes for each side of
the change the nearest spare group that holds every kind the side needs,
disconnects the spares' tied inputs, connects them, moves the input of the
port buffer of ``axi_rdata[2]`` from its tie to the new read data, and routes
only the nets whose pins changed, inside incremental global routing and then
detailed routing.

Runs e1 to e6 were made by hand on the final database of a base build while
the script was written, and c2 is ``make signoff RUN=c2
SIGNOFF_ARGS=--record`` from a clean clone of ``b20a9e2``. Each kept every
cell of the base in place, and the router left no violation. What changed
from run to run is where the spares came from and how the new paths met hold
at FF, where the constraints add 40 ps of hold uncertainty between ``clk``
and ``axi_clk``.

========  ===================================================  ==================================
run       change                                               worst new path at FF, hold
========  ===================================================  ==================================
e1        core side in the rescaler group nearest all the      -12.0 ps, ``w1c_req[2]`` to
          signals it reads; one inverter on the crossing        ``w1c_seen[2]``
e2        the group's delay cell on that crossing              -0.4 ps, the same path
e3        and its buffer                                       +14.2 ps, ``status_done`` to
                                                               ``done_copy``
e4        core side in the result port group nearest to        -7.5 ps, ``w1c_req[2]`` to
          ``res_valid`` and ``res_ready`` (13.5 um, was 50 um   ``status_done``; -6.0, -2.8 and
          from ``res_ready`` in e3)                             -2.1 ps on three more paths
e5        the AXI side's delay cell and buffer lead             +6.3 ps, ``w1c_req[2]`` to
          ``w1c_req[2]`` out, ``done_copy`` and the result      ``status_done``
          transfer take delay cells of the next groups
e6, c2    the AXI side's spare AND, both inputs on one net,     +11.5 ps, ``status_done`` to
          as a second buffer on ``w1c_req[2]``                  ``done_copy``
========  ===================================================  ==================================

e3 met timing with long wires, but ``res_ready`` then ran about 50 um to the
rescaler group, against the rule that the port reaches only flops beside its
pin, and the port's timing model had once been 14 ps off on such a cone (a
design review finding, R21). From e4 on the core side is taken next to the
result port, and its short wires had to be padded with spare delay cells.

The change as made (c2)
-----------------------

The script's log, cell by cell::

    eco: group spare_axi_slave_0, 4.1 um from the logic it joins
    eco: group spare_result_port_1, 13.5 um from the logic it joins
    eco: group spare_axi_slave_1, 5.5 um from the logic it joins
    eco: group spare_result_port_0, 27.7 um from the logic it joins
    eco: w1c_req_2 on spare_axi_slave_0_flop_0 (SDFHx1_ASAP7_75t_L)
    eco: w1c_enable_n on spare_axi_slave_0_nand2_0 (NAND2x1_ASAP7_75t_L)
    eco: w1c_req_2_d on spare_axi_slave_0_nor2_0 (NOR2x1_ASAP7_75t_L)
    eco: w1c_req_2_hold on spare_axi_slave_0_delay_0 (HB1xp67_ASAP7_75t_L)
    eco: w1c_req_2_late on spare_axi_slave_0_buf_0 (BUFx2_ASAP7_75t_L)
    eco: w1c_req_2_out on spare_axi_slave_0_and2_0 (AND2x2_ASAP7_75t_L)
    eco: done_copy on spare_axi_slave_0_flop_1 (SDFHx1_ASAP7_75t_L)
    eco: done_copy_q on spare_axi_slave_0_inv_0 (INVx1_ASAP7_75t_L)
    eco: done_select on spare_axi_slave_0_and2_1 (AND2x2_ASAP7_75t_L)
    eco: read_done on spare_axi_slave_0_flop_2 (SDFHx1_ASAP7_75t_L)
    eco: read_done_q on spare_axi_slave_0_inv_1 (INVx1_ASAP7_75t_L)
    eco: read_done_d on spare_axi_slave_0_ao22_0 (AO22x1_ASAP7_75t_L)
    eco: read_data_2 on spare_axi_slave_0_nor2_1 (NOR2x1_ASAP7_75t_L)
    eco: w1c_seen_2 on spare_result_port_1_flop_0 (SDFHx1_ASAP7_75t_L)
    eco: w1c_req_2_q on spare_result_port_1_inv_0 (INVx1_ASAP7_75t_L)
    eco: w1c_seen_2_hold on spare_result_port_1_delay_0 (HB1xp67_ASAP7_75t_L)
    eco: w1c_seen_2_d on spare_result_port_1_buf_0 (BUFx2_ASAP7_75t_L)
    eco: w1c_pulse_n on spare_result_port_1_nand2_0 (NAND2x1_ASAP7_75t_L)
    eco: status_done on spare_result_port_1_flop_1 (SDFHx1_ASAP7_75t_L)
    eco: status_done_q on spare_result_port_1_inv_1 (INVx1_ASAP7_75t_L)
    eco: result_take on spare_result_port_1_and2_0 (AND2x2_ASAP7_75t_L)
    eco: done_keep_n on spare_result_port_1_aoi21_0 (AOI21x1_ASAP7_75t_L)
    eco: status_done_d on spare_result_port_1_nor2_0 (NOR2x1_ASAP7_75t_L)
    eco: done_copy_d on spare_axi_slave_1_delay_0 (HB1xp67_ASAP7_75t_L)
    eco: result_take_hold on spare_result_port_0_delay_0 (HB1xp67_ASAP7_75t_L)
    eco: result_take_late on spare_result_port_0_buf_0 (BUFx2_ASAP7_75t_L)
    eco: 47 nets touched, 26 wires removed

The 47 touched nets are the 21 new ones (``eco_*``), the 10 spare tie nets
that lost pins, the tie net that ``axi_rdata[2]`` left, the nets on the QN
outputs of the five spare flops (scan chain nets, which the new logic now reads
too), and ten nets of the base that gained a load. Of them 26 had wires, and
the new ones had none. The
sign-off command counts 39 nets rerouted (``nets_rerouted``), the nets whose
wires differ from the base.

Sign-off of the change
----------------------

In c2 the change signed off with its own configuration, which includes the
block's locked limits, freezes the base layers, pins, pin order and outline
against the base's final DEF, and bounds the cells added, removed and moved
at 0::

    PASS  frozen       4 of 4 items passed, 318 s
    PASS  equiv        6 of 6 items passed, 651 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... setup_slack_ns=0.031055 hold_slack_ns=0.004803 ...
    SIGNOFF PASS oise_mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proves the changed netlist equal to the synthesized patched RTL
(7,223 registers and 1,481 outputs), and ``rtl`` to the patched RTL itself.
The goals read ``cells_added=0 cells_removed=0 cells_moved=0
cells_resized=0`` and ``nets_rerouted=47``, one for each touched net, the ten tie nets among
them. A partial sign-off run on the database of run e2 had counted 39 for its
38 touched nets.

The GDS of the change against that of the base (``make eco-layer-report``,
``scripts/layer_diff.py``), shapes only in one of the two::

    M2 drawing       20/0: 74 shapes (0.235 um2) only in the base, 95 shapes (0.416 um2) only in the change
    V1 drawing       21/0: 53 shapes (0.017 um2) only in the base, 73 shapes (0.024 um2) only in the change
    V2 drawing       25/0: 82 shapes (0.027 um2) only in the base, 132 shapes (0.043 um2) only in the change
    M3 drawing       30/0: 48 shapes (0.309 um2) only in the base, 79 shapes (1.211 um2) only in the change
    V3 drawing       35/0: 28 shapes (0.012 um2) only in the base, 50 shapes (0.022 um2) only in the change
    M4 drawing       40/0: 15 shapes (0.330 um2) only in the base, 34 shapes (2.256 um2) only in the change
    V4 drawing       45/0: 3 shapes (0.002 um2) only in the base, 17 shapes (0.010 um2) only in the change
    M5 drawing       50/0: 3 shapes (0.043 um2) only in the base, 12 shapes (1.402 um2) only in the change
    V5 drawing       55/0: 3 shapes (0.002 um2) only in the base, 7 shapes (0.005 um2) only in the change
    M6 drawing       60/0: 2 shapes (0.770 um2) only in the base, 6 shapes (1.051 um2) only in the change
    V6 drawing       65/0: 2 shapes (0.002 um2) only in the base, 4 shapes (0.004 um2) only in the change
    M7 drawing       70/0: 1 shapes (0.006 um2) only in the base, 2 shapes (1.156 um2) only in the change
    12 of 43 layers differ

M1, V0 and every layer below them are unchanged, as are the pin and label
layers.

Timing before and after, as the sign-off command reads it in c2, worst slack
per mode and corner:

======  ======  ======  ================  ================
mode    corner  check   base              change
======  ======  ======  ================  ================
func    SS      setup   +31.1 ps          +31.1 ps
func    SS      hold    +22.2 ps          +22.2 ps
func    TT      setup   +217.5 ps         +217.7 ps
func    TT      hold    +13.0 ps          +13.0 ps
func    FF      setup   +270.3 ps         +270.1 ps
func    FF      hold    +6.8 ps           +6.6 ps
shift   SS      setup   +5,609.7 ps       +5,609.2 ps
shift   SS      hold    +22.2 ps          +22.2 ps
shift   FF      hold    +5.0 ps           +4.8 ps
======  ======  ======  ================  ================

The worst paths are the base's own, on the pass-through inputs at FF and in
the quantizer at SS. The paths into what the change made, worst hold slack
into each new register and the changed port, from the script's report at each
corner (``change/new_paths.rpt``, extracted parasitics of the routed change):

===============================  =====================  ==========  ==========  ==========
endpoint                         from                   SS          TT          FF
===============================  =====================  ==========  ==========  ==========
``done_copy``                    ``status_done``        +47.8 ps    +26.2 ps    +11.5 ps
``status_done``                  ``w1c_req[2]``         +83.1 ps    +40.8 ps    +11.7 ps
``w1c_seen[2]``                  ``w1c_req[2]``         +98.3 ps    +48.7 ps    +18.4 ps
``w1c_req[2]``                   ``write_data[2]``      +60.0 ps    +39.7 ps    +24.5 ps
``read_done``                    ``read_done``          +87.5 ps    +58.3 ps    +38.0 ps
``axi_rdata[2]``                 ``read_done``          +104.5 ps   +68.6 ps    +47.7 ps
===============================  =====================  ==========  ==========  ==========

At SS the worst hold into ``status_done`` starts at ``w1c_seen[2]``. Their
setup slack is 194.8 ps or more at SS (``res_ready`` to ``status_done``). The
change's own paths were not timed flat in the pair, beyond the pair's flat
check of the chain paths and its sign-off, which times the block by its
Liberty view.
