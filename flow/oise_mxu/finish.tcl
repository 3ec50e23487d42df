# Oise-MXU fill and final database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/clock.tcl

read_corner_liberty {ss tt ff}
read_stage_db eco eco
set ::clock_tree_built 1
read_flow_sdc
set_tree_parasitics_model

# Every gap in the rows gets a filler, and the taps stay. The placer takes
# the filler of the neighbours' threshold voltage, so all three are
# offered. Decap cells are left out because their M1 can come too close to
# wires that are already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# The database, the DEF and the netlist are written before extraction,
# which drops the router's patches
write_stage final final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final/final.v

annotate_extracted $build_dir/final/final.spef
report_stage final final
report_clock_window {clk axi_clk} {ss tt ff}
write_clock_latencies $build_dir/final/clock_latency.tsv {clk axi_clk} {ss tt ff}
