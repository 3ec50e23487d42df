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

@@SIGNOFF@@
