# Oise-MXU global routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl

read_corner_liberty {ss ff}
read_stage_db cts cts
set ::clock_tree_built 1
read_flow_sdc
set_tree_parasitics_model
set_repair_cells
file mkdir $build_dir/route

# Signals route on M2 to M7, leaving M1 to the cell pins, and clock trunks
# on M4 to M7. M8 carries only the supply pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A route with overflow is kept for its congestion map, and the stage
# fails after writing it. Edges over the capacity that global routing
# holds back are no overflow while they have free tracks.
proc route_overflows {log} {
  if {[regexp {exceed[^;\n]*;\s*all have free tracks} $log]} {
    return 0
  }
  return [regexp -nocase {overflow|exceed} $log]
}
tee -variable route_log [list global_route -congestion_report_file $build_dir/route/congestion.rpt -allow_congestion]
if {[route_overflows $route_log]} {
  write_global_route_segments $build_dir/route/groute.segments
  write_stage route groute
  flow_fail "global routing overflows, see $build_dir/route/congestion.rpt"
}

# Repair on the global routes, with the routes following the edits
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# A margin just below zero keeps hold repair from padding the endpoints
# that meet narrowly, against the coupling that detailed routing may add.
# That padding took 1,693 delay cells here, and the ECO repairs hold on
# extracted wires in any case.
repair_timing -hold -hold_margin -0.1
set_repair_cells
detailed_placement
check_placement -verbose
tee -variable route_log [list global_route -end_incremental -congestion_report_file $build_dir/route/congestion.rpt]

global_connect
check_supply_pins

estimate_parasitics -global_routing
report_stage route groute
write_global_route_segments $build_dir/route/groute.segments
write_stage route groute
if {[route_overflows $route_log]} {
  flow_fail "global routing overflows after repair, see $build_dir/route/congestion.rpt"
}
