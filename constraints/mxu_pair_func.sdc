# Oise-MXU pair, functional mode (ps, fF)

# Clocks
# Both blocks share clk and axi_clk. axi_clk is divided from clk outside the pair and its rising
# edges coincide with those of clk at the pins.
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

# The parent may put up to 30 ps between the clk and axi_clk pins, so paths between the two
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

# The SRAMs are seen only where the blocks are timed flat, from their netlists. Their view is
# characterized at one typical point, so their arcs get 10% either way and their checks grow by
# 10% in both analyses.
set sram_cells [get_lib_cells -quiet */fakeram7_*x256]
if {[llength $sram_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
    set_timing_derate -early -cell_check 1.10 $sram_cells
    set_timing_derate -late -cell_check 1.10 $sram_cells
}

# Scan enable and constant block outputs
# The blocks tie bit 0 of both AXI responses and the read data bits that no register drives to 0,
# and their views carry no arc on these pins. Case analysis states the value, so that the ports
# behind them do not count as untimed.
# CELL names the block: oise_mxu, or oise_mxu_long, whose TOKEN_LEN reaches bit 12
set ::block_cell oise_mxu
if {[info exists ::env(CELL)] && $::env(CELL) ne ""} {
    set ::block_cell $::env(CELL)
}
set first_constant_bit [dict get {oise_mxu 11 oise_mxu_long 13} $::block_cell]
set constant_pins {}
foreach instance {u_north u_south} {
    foreach pin {axi_bresp[0] axi_rresp[0] axi_rdata[3]} {
        lappend constant_pins $instance/$pin
    }
    for {set bit $first_constant_bit} {$bit < 32} {incr bit} {
        lappend constant_pins $instance/axi_rdata\[$bit\]
    }
}
set_case_analysis 0 [get_pins $constant_pins]

if {!([info exists ::flow_scan_free] && $::flow_scan_free)} {
    # Functional mode: scan_en is held low in both blocks, and so is every scan output, which
    # each block gates with scan_en. The block views carry no arc on the scan outputs either.
    # The layout flow leaves both free, so that their ports get buffers.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_pins {u_north/scan_out[*] u_south/scan_out[*]}]
}

# Port groups
set chain_inputs [get_ports {chain_in_valid chain_in_hop[*] chain_in_bank chain_in_addr[*] chain_in_data[*] pt_in[*]}]
set chain_outputs [get_ports {chain_out_valid chain_out_hop[*] chain_out_bank chain_out_addr[*] chain_out_data[*] pt_out[*]}]
set stream_inputs [get_ports {act_*_valid act_*_data[*] res_*_ready}]
set stream_outputs [get_ports {act_*_ready res_*_valid res_*_data[*]}]
set axi_inputs [get_ports {axi_aresetn axi_*_awvalid axi_*_awaddr[*] axi_*_wvalid axi_*_wdata[*] axi_*_wstrb[*] axi_*_bready axi_*_arvalid axi_*_araddr[*] axi_*_rready}]
set axi_outputs [get_ports {axi_*_awready axi_*_wready axi_*_bvalid axi_*_bresp[*] axi_*_arready axi_*_rvalid axi_*_rdata[*] axi_*_rresp[*]}]
set control_inputs [get_ports {rst_n scan_en scan_*_in[*]}]
set control_outputs [get_ports {scan_*_out[*]}]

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
# Budgets count from the mean clock arrival at the registers. Timed flat, that is a reference
# register near the mean inside the blocks. With the blocks as macros and an ideal clock, the block
# views already take their clock tree paths off, so their registers stand at the clock edge. Once
# the clock is propagated their arcs hold the trees again, and the budgets then count from the
# clock latency of the blocks' registers, behind the pair's own tree. Without that shift every
# input would show the blocks' trees as a hold miss of about 250 ps. The late latency goes with an
# input's maximum and an output's minimum and the early one with the others, as the reference
# register's own clock path would when the pair is timed flat.
#
# Both latencies come from flat timing of the pair at each corner, kept in a table for each
# outline, and flat timing fails once they no longer hold. The views' own clock tree arcs can't
# give them: their early end is the SRAM clock pins, which hang about 40 ps ahead of the registers.
# PAIR_LATENCY_TABLE names the table, and where it is not set the table is release 1.3's
# (mxu_pair_latency.sdc).
source /opt/signoff/sdc.tcl

proc port_reference {clock} {
    set reference [at_mean_arrival $clock]
    set propagated [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {"-reference_pin" in $reference || !$propagated} {
        return [list $reference 0.0 0.0]
    }

    # The corner is that of the one block view that is loaded
    set views [get_libs -quiet ${::block_cell}_*]
    if {[llength $views] != 1} {
        error "the pair's port budgets need the block views of one corner, found [llength $views] libraries"
    }
    set corner [string range [get_name [lindex $views 0]] [string length ${::block_cell}_] end]
    set table constraints/mxu_pair_latency.sdc
    if {[info exists ::env(PAIR_LATENCY_TABLE)] && $::env(PAIR_LATENCY_TABLE) ne ""} {
        set table $::env(PAIR_LATENCY_TABLE)
    }
    source $table
    if {![dict exists $::pair_register_latency $corner $clock]} {
        error "$table has no latency of $clock at $corner"
    }
    return [list $reference {*}[dict get $::pair_register_latency $corner $clock]]
}

lassign [port_reference clk] core_outside core_early core_late
lassign [port_reference axi_clk] axi_outside axi_early axi_late

# Weight chain and pass-through bus, facing the abutted neighbors north and south
set_input_delay {*}$core_outside -max [expr {375 + $core_late}] $chain_inputs
set_input_delay {*}$core_outside -min [expr {0 + $core_early}] $chain_inputs
set_output_delay {*}$core_outside -max [expr {375 - $core_early}] $chain_outputs
set_output_delay {*}$core_outside -min [expr {0 - $core_late}] $chain_outputs

# Activation streams and results of both blocks
set_input_delay {*}$core_outside -max [expr {470 + $core_late}] $stream_inputs
set_input_delay {*}$core_outside -min [expr {0 + $core_early}] $stream_inputs
set_output_delay {*}$core_outside -max [expr {470 - $core_early}] $stream_outputs
set_output_delay {*}$core_outside -min [expr {0 - $core_late}] $stream_outputs

# AXI4-Lite slaves on axi_clk
set_input_delay {*}$axi_outside -max [expr {845 + $axi_late}] $axi_inputs
set_input_delay {*}$axi_outside -min [expr {0 + $axi_early}] $axi_inputs
set_output_delay {*}$axi_outside -max [expr {845 - $axi_early}] $axi_outputs
set_output_delay {*}$axi_outside -min [expr {0 - $axi_late}] $axi_outputs

# Core reset and scan ports
set_input_delay {*}$core_outside -max [expr {470 + $core_late}] $control_inputs
set_input_delay {*}$core_outside -min [expr {0 + $core_early}] $control_inputs
set_output_delay {*}$core_outside -max [expr {470 - $core_early}] $control_outputs
set_output_delay {*}$core_outside -min [expr {0 - $core_late}] $control_outputs
