# Oise-MXU functional mode (ps, fF)

# Clocks
# axi_clk is divided from clk outside the block and its rising edges coincide with those of clk
# at the pins, so the two are timed together as a synchronous pair.
# CORE_PERIOD_PS is the speed grade's core period: 938 for the base grade, 833 for the 1,200 MHz
# grade. The layout closes at 833 and each grade's sign-off sets its own. axi_clk runs at half the
# rate.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $core_period}] [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The clk and axi_clk pins may be up to 30 ps apart at integration, so paths between the two
# clocks carry that skew on top of the usual margin, in both directions.
set_clock_uncertainty -from clk -to axi_clk -setup 58
set_clock_uncertainty -from clk -to axi_clk -hold 40
set_clock_uncertainty -from axi_clk -to clk -setup 58
set_clock_uncertainty -from axi_clk -to clk -hold 40

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM view is characterized at one typical point only, so its arcs get 10% either way and
# its setup and hold checks grow by 10% in both analyses.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_*x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_*x256]

# Scan enable
if {!([info exists ::flow_scan_free] && $::flow_scan_free)} {
    # Functional mode: scan_en is held low so that every clock gate passes its enable. The layout
    # flow sets ::flow_scan_free to leave it free, so that shift paths get hold repair as well.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Layout flow only. The AND that holds each scan output at 0 outside shift makes a path from
    # scan_en straight to scan_out, which the two 470 ps port budgets leave no time for. scan_en is
    # 0 by case analysis in func and 1 in shift, so the path never switches in a sign-off mode; it
    # is cut here so that placement and repair don't chase it.
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
    # scan_en is also constant in both sign-off modes, so no register ever sees it switch within a
    # core cycle. Timing its fan-out to some 3,000 scan enables at the core period would only grow a
    # buffer tree (55 ps short at 833 ps after placement), so synthesis and layout (::flow_layout)
    # cut its setup and keep its hold. The views keep its arcs for a parent's shift mode.
    if {[info exists ::flow_layout] && $::flow_layout} {
        set_false_path -setup -from [get_ports scan_en]
    }
}

# Port groups
set chain_inputs [get_ports {chain_in_valid chain_in_hop[*] chain_in_bank chain_in_addr[*] chain_in_data[*] pt_in[*]}]
set chain_outputs [get_ports {chain_out_valid chain_out_hop[*] chain_out_bank chain_out_addr[*] chain_out_data[*] pt_out[*]}]
set stream_inputs [get_ports {act_valid act_data[*] res_ready}]
set stream_outputs [get_ports {act_ready res_valid res_data[*]}]
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $chain_inputs
set_load 2.0 $chain_outputs

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $stream_inputs
set_load 4.0 $stream_outputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $axi_inputs
set_load 3.0 $axi_outputs

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $control_inputs
set_load 4.0 $control_outputs

# Port budgets
# Budgets count from the mean clock arrival at the registers. Before the tree is built this is
# the clock itself, after it a reference register near the mean at every corner.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Weight chain and pass-through bus, facing an abutted neighbor
set_input_delay {*}$core_outside -max 375 $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max 375 $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs

# Activation stream and results
set_input_delay {*}$core_outside -max 470 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AXI4-Lite slave on axi_clk
set_input_delay {*}$axi_outside -max 845 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 845 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Core reset and scan ports
set_input_delay {*}$core_outside -max 470 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs
set_output_delay {*}$core_outside -max 470 $control_outputs
set_output_delay {*}$core_outside -min 0 $control_outputs
