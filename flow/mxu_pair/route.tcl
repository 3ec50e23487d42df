# Oise-MXU pair routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl

read_pair_slow_liberty
read_pair_stage_db place place
set_tree_parasitics_model
file mkdir $build_dir/route

# The pair's own nets run from the port buffers to the block pins on M2 to
# M7. They are routed before the constraints are read, so without timing:
# the port budgets count from the latency table that flat timing measures
# on this layout, and slack-driven routes had made the layout depend on the
# table (about 3 ps of latency from one table to the next).
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $build_dir/route/congestion.rpt -critical_nets_percentage 0

# The nets between the blocks are joined by their touching pins. Each gets
# a wire of 0.2 um across the seam, inside both pins, so that the router
# leaves it alone and extraction gives it parasitics like any other net.
set tech [ord::get_db_tech]
set encoder [odb::new_dbWireEncoder]
foreach net [abutted_nets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "u_north"} {
      lassign [iterm_pin_box $iterm] layer x0 y0 x1 y1
    }
  }
  set x [expr {($x0 + $x1) / 2}]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x [expr {$y0 - [dbu 0.1]}]
  $encoder addPoint $x [expr {$y0 + [dbu 0.1]}]
  $encoder end
}

detailed_route -output_drc $build_dir/route/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# The database and the DEF are written before extraction, which drops the
# router's patches
write_stage route route

set ::clock_tree_built 1
read_flow_sdc
extract_parasitics -ext_model_file [flow_require_file $platform_dir/rcx_patterns.rules]
write_spef $build_dir/route/route.spef
read_spef $build_dir/route/route.spef
report_stage route route
set summary [open $build_dir/route/route_summary.rpt a]
puts $summary "router_violations $violations"
close $summary
