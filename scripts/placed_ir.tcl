# Static drop of a placed block's grid at TT, for judging a floorplan before routing. Every
# cell switches at one activity, so the figure compares grids and densities, and the sign-off
# run of the routed block gives the drop on the workload.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/corners.tcl

read_corner_liberty tt
read_views
read_db [flow_require_file [flow_env LAYOUT_DB]]
set ::clock_tree_built 1
read_sdc [flow_require_file [flow_env SDC]]
source [flow_require_file $platform_dir/setRC.tcl]
estimate_parasitics -placement

# The kit gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set activity [flow_env IR_ACTIVITY 0.1]
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
set report [flow_env IR_REPORT]
tee -file $report {report_power -corner tt}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  tee -file $report -append [list analyze_power_grid -net $net -corner tt]
}
