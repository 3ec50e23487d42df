# Setup slack of every endpoint of one stage's database at SS, one line each

set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/lib/setup.tcl

read_slow_liberty
read_stage_db [flow_env STAGE_FOLDER] [flow_env STAGE]
if {[flow_env PROPAGATED 0]} {
  set ::clock_tree_built 1
}
# scan_en is held at 0 as in the functional sign-off mode, unless SCAN_FREE is 1 as in the flow
set ::flow_scan_free [flow_env SCAN_FREE 0]
read_sdc [flow_require_file [flow_env SDC]]
set spef [flow_env SPEF none]
if {$spef ne "none"} {
  read_spef [flow_require_file $spef]
} else {
  set_parasitics_model
  if {[flow_env PROPAGATED 0]} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

# Endpoints within SLACK_MAX ps of failing, worst first
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [flow_env SLACK_MAX 200] > [flow_env REPORT]
report_worst_slack -max
report_tns
