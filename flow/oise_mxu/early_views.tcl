# Oise-MXU early views of the placed block, one corner a session

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/corners.tcl

# These views stand in for the hand-off views where the block is only
# placed (in CI), so that the pair can be laid out and its constraints
# judged. The block has no clock tree yet, so the clocks stay ideal and
# carry the latency that the tree is built to, with wires estimated from
# the placement.
set corner [flow_env VIEW_CORNER]
set views_dir $build_dir/early_views
file mkdir $views_dir

read_corner_liberty [list $corner]
read_stage_db place place
set ::clock_tree_built 0
set_parasitics_model

# The timer's own settings, as for the hand-off views
source_hook views

# Model constraints, without set_driving_cell, as for the hand-off views
set sdc_file [flow_require_file [file dirname [flow_env SDC]]/oise_mxu_func.sdc]
set source_sdc [open $sdc_file]
set model_sdc [open $views_dir/model_func_$corner.sdc w]
puts $model_sdc "set ::flow_scan_free 1"
foreach line [split [read $source_sdc] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $model_sdc $line
  }
}
close $source_sdc
close $model_sdc
read_sdc $views_dir/model_func_$corner.sdc

# Clock roots. Without a tree, each clock pin would show the load of every
# register it reaches (over 1 pF on clk), and the pair's own clock buffers
# would take the best part of a nanosecond to drive it. A root buffer like
# the tree's takes that load, as in the routed block.
set block [ord::get_db_block]
foreach {clock_port root_cell} {clk BUFx12f_ASAP7_75t_L axi_clk BUFx4_ASAP7_75t_L} {
  lassign [[$block findBTerm $clock_port] getFirstPinLocation] found pin_x pin_y
  insert_buffer -net $clock_port -buffer_cell $root_cell \
    -buffer_name ${clock_port}_early_root -net_name ${clock_port}_early_tree \
    -location [list [microns $pin_x] [microns $pin_y]]
}

# Planned tree latency. The tree is built to a mean of 300 ps at SS, and
# the same tree gives about 225 ps at TT and 180 ps at FF.
set planned_latency [dict get {ss 300 tt 225 ff 180} $corner]
set_clock_latency $planned_latency [get_clocks {clk axi_clk}]
estimate_parasitics -placement

set cell [flow_env CELL]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $views_dir/${cell}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$cell.lef
}
