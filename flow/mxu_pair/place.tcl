# Oise-MXU pair placement: port buffers and clock buffers in the ring

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_pair_slow_liberty
read_pair_stage_db floorplan pins
read_flow_sdc
set_parasitics_model
set_repair_cells
set block [ord::get_db_block]
file mkdir $build_dir/place

# The nets between the blocks are joined by abutment and carry no cell
set_dont_touch [get_nets [lmap net [abutted_nets] {$net getName}]]

set_routing_layers -signal M2-M7 -clock M2-M7

# Port buffers
set port_buffer BUFx2_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Each port buffer stands in the ring between its pin and the block pin
# that it serves: under its pin on the north and south strips, beside it
# on the west and east strips. Along the north and south strips the pins
# are closer than a buffer is wide, so the buffers are dealt out in x
# order to the rows of the strip in turn.
proc strip_rows {y_low y_high} {
  set found {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      lappend found [$box yMin]
    }
  }
  return [lsort -integer -unique $found]
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      lappend port_buffers [list $pin_x $pin_y [$iterm getInst]]
    }
  }
}

set die [$block getDieArea]
set ring [dbu 8.64]
set rows [dict create \
  south [strip_rows [$die yMin] [expr {[$die yMin] + $ring}]] \
  north [strip_rows [expr {[$die yMax] - $ring}] [$die yMax]]]
set dealt [dict create north 0 south 0]
foreach item [lsort -integer -index 0 $port_buffers] {
  lassign $item pin_x pin_y buffer
  set half_width [expr {[[$buffer getMaster] getWidth] / 2}]
  if {$pin_y >= [$die yMax] - $ring || $pin_y <= [$die yMin] + $ring} {
    set edge [expr {$pin_y >= [$die yMax] - $ring ? "north" : "south"}]
    set edge_rows [dict get $rows $edge]
    set row_y [lindex $edge_rows [expr {[dict get $dealt $edge] % [llength $edge_rows]}]]
    dict incr dealt $edge
    $buffer setLocation [expr {$pin_x - $half_width}] $row_y
  } elseif {$pin_x <= [$die xMin] + $ring} {
    $buffer setLocation [expr {[$die xMin] + $ring / 2 - $half_width}] $pin_y
  } else {
    $buffer setLocation [expr {[$die xMax] - $ring / 2 - $half_width}] $pin_y
  }
  $buffer setPlacementStatus PLACED
}
puts "place: [llength $port_buffers] port buffers placed by their pins"

# Each block's act_valid runs through the deepest input logic of the
# block, to act_ready's register, so its port buffer is one size up
set valid_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port {act_north_valid act_south_valid} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] getName] eq $port_buffer} {
      $buffer swapMaster $valid_buffer
      puts "place: [$buffer getName] on $port is [$valid_buffer getName]"
    }
  }
}

# Clock buffers. Each clock port stands on the east edge where the
# blocks meet, and one buffer beside it drives both block clock pins over
# branches of equal length.
foreach clock_port {clk axi_clk} {
  lassign [[$block findBTerm $clock_port] getFirstPinLocation] found pin_x pin_y
  set buffer [insert_buffer -net $clock_port -buffer_cell BUFx12f_ASAP7_75t_L \
    -buffer_name ${clock_port}_root -net_name ${clock_port}_tree \
    -location [list [microns [expr {[$die xMax] - $ring / 2}]] [microns $pin_y]]]
  set_dont_touch $buffer
}

detailed_placement
check_placement -verbose

# Electrical repair of the long branches of the shared inputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Supplies of the new cells
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at SS with placement parasitics and propagated clocks
set ::clock_tree_built 1
read_signoff_sdc
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose}
if {[regexp -line {unconstrained|no clock|no input delay|no output delay} $setup_log]} {
  flow_fail "the constraints leave endpoints untimed"
}
tee -file $build_dir/place/timing.rpt {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $build_dir/place/timing.rpt -append {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -file $build_dir/place/summary.rpt {report_wns}
tee -file $build_dir/place/summary.rpt -append {report_tns}
tee -file $build_dir/place/summary.rpt -append {report_worst_slack -min}
tee -file $build_dir/place/summary.rpt -append {report_design_area}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
}
set summary [open $build_dir/place/summary.rpt a]
puts $summary "cells $cells"
close $summary

write_stage place place
