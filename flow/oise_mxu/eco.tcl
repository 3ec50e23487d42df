# Oise-MXU timing repair on the routed block

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/eco.tcl

read_corner_liberty {ss ff}
read_stage_db route route
set ::clock_tree_built 1
read_flow_sdc
set_tree_parasitics_model
set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Timing on extracted wires, before the repair
annotate_extracted $build_dir/eco/route.spef
report_stage eco before

# Repair what the extraction shows
set before [instance_snapshot]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# Hold inside the block reads up to 6 ps worse in flat timing of the
# abutted pair than alone, so repair keeps 8 ps and pads no end that
# meets it. Sign-off reads input ports about 4 ps lower, through another
# reference register, and the pair replaces those paths with its own.
set ::hold_repair_options {}
source_hook hold
repair_timing -hold -hold_margin 8 {*}$::hold_repair_options
set_repair_cells

set locked [lock_unchanged $before [instance_snapshot]]
detailed_placement
check_placement -verbose
unlock $locked
global_connect
check_supply_pins

# New routes for every net whose pins were added, resized or moved
set changed [changed_nets $before [instance_snapshot]]
puts "eco: [llength $changed] nets changed, [destroy_wires $changed] wires removed"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

write_stage eco eco

annotate_extracted $build_dir/eco/eco.spef
report_stage eco eco
set summary [open $build_dir/eco/eco_summary.rpt a]
puts $summary "changed_nets [llength $changed]"
puts $summary "router_violations $violations"
close $summary
