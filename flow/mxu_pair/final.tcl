# Oise-MXU pair fill and final database

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl

read_pair_slow_liberty
read_pair_stage_db route route
set ::clock_tree_built 1
read_flow_sdc
set_tree_parasitics_model

# Every gap in the ring's rows gets a filler, and the taps stay. Each gap
# takes fillers of the threshold voltage beside it, to keep the implant
# continuous: RVT by the taps, and SLVT where repair has sized a port
# buffer up.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# The database, the DEF and the netlist are written before extraction,
# which drops the router's patches
write_stage final final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final/final.v

# The kit has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file [flow_require_file $platform_dir/rcx_patterns.rules]
write_spef $build_dir/final/final.spef
