# Oise-MXU scan shift mode (ps, fF)

# Clocks
# Both clocks shift at 100 MHz from one tester source, with rising edges together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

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
    # Shift mode: scan_en is held high, so every flop takes its scan input and every clock gate
    # is open through its test enable.
    set_case_analysis 1 [get_ports scan_en]
}

# Port groups
# In shift every port has the tester's budget against the clock of its own interface.
set core_inputs [get_ports {rst_n scan_en scan_in[*] chain_in_valid chain_in_hop[*] chain_in_bank chain_in_addr[*] chain_in_data[*] pt_in[*] act_valid act_data[*] res_ready}]
set core_outputs [get_ports {scan_out[*] chain_out_valid chain_out_hop[*] chain_out_bank chain_out_addr[*] chain_out_data[*] pt_out[*] act_ready res_valid res_data[*]}]
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $axi_inputs
set_load 4.0 $core_outputs
set_load 4.0 $axi_outputs

# Port budgets
# Budgets count from the mean clock arrival at the registers. Before the tree is built this is
# the clock itself, after it a reference register near the mean at every corner.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Core ports on clk
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite ports on axi_clk
set_input_delay {*}$axi_outside -max 4000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 4000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
