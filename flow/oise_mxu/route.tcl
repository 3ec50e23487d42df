# Oise-MXU detailed routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl

read_corner_liberty {ss ff}
read_stage_db route groute
set ::clock_tree_built 1
read_flow_sdc
set_tree_parasitics_model

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/route/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# The database and the DEF are written before extraction, which drops the
# router's patches
write_stage route route

annotate_extracted $build_dir/route/route.spef
report_stage route route
set summary [open $build_dir/route/route_summary.rpt a]
puts $summary "router_violations $violations"
close $summary
