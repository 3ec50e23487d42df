# Oise-MXU pins

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl

read_stage_db floorplan pdn
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]

# Port lists, in order along an edge
proc bus_bits {base} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list $name -1]
    } elseif {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
      lappend bits [list $name $index]
    }
  }
  if {[llength $bits] == 0} {
    flow_fail "no port named $base"
  }
  return [lmap bit [lsort -integer -index 1 $bits] {lindex $bit 0}]
}

proc ports_in_order {bases} {
  set names {}
  foreach base $bases {
    lappend names {*}[bus_bits $base]
  }
  return $names
}

set chain_fields {valid hop bank addr data}
set chain_in [ports_in_order [lmap field $chain_fields {string cat chain_in_ $field}]]
set pass_in [bus_bits pt_in]

# Free tracks along an edge. A track is free where no supply wire of the
# same layer comes within 5 um of the die edge, with 0.1 um clearance.
proc supply_intervals {layer_name edge} {
  set intervals {}
  set reach [dbu 5.0]
  set clearance [dbu 0.1]
  set die [$::block getDieArea]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        switch $edge {
          north { set near [expr {[$box yMax] > [$die yMax] - $reach}] }
          south { set near [expr {[$box yMin] < [$die yMin] + $reach}] }
          west  { set near [expr {[$box xMin] < [$die xMin] + $reach}] }
          east  { set near [expr {[$box xMax] > [$die xMax] - $reach}] }
        }
        if {!$near} {
          continue
        }
        if {$edge eq "north" || $edge eq "south"} {
          lappend intervals [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend intervals [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return $intervals
}

proc free_tracks {layer_name edges low high} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set blocked {}
  foreach edge $edges {
    lappend blocked {*}[supply_intervals $layer_name $edge]
  }
  set free {}
  foreach track $tracks {
    if {$track < [dbu $low] || $track > [dbu $high]} {
      continue
    }
    set clear 1
    foreach interval $blocked {
      if {$track >= [lindex $interval 0] && $track <= [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Spread pins evenly over a span, cycling through the layers given, each
# pin on the free track of its layer nearest its share of the span.
# Returns {name layer position} with the position in dbu.
proc spread_pins {names layers slots low high} {
  set count [llength $names]
  set step [expr {double([dbu $high] - [dbu $low]) / $count}]
  set placed {}
  set used [dict create]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {[dbu $low] + ($index + 0.5) * $step}]
    set best ""
    foreach track [dict get $slots $layer] {
      if {[dict exists $used $layer,$track]} {
        continue
      }
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
      if {$track > $target && $best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      flow_fail "no free $layer track for $name"
    }
    dict set used $layer,$best 1
    lappend placed [list $name $layer $best]
    incr index
  }
  return $placed
}

set pin_depth 0.2
set order_lines {}

proc place_edge_pin {edge name layer_name position} {
  set layer [$::tech findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set at [microns $position]
  switch $edge {
    north { set location [list $at [expr {$::die_height - $::pin_depth / 2}]]; set size [list $width $::pin_depth] }
    south { set location [list $at [expr {$::pin_depth / 2}]]; set size [list $width $::pin_depth] }
    west  { set location [list [expr {$::pin_depth / 2}] $at]; set size [list $::pin_depth $width] }
    east  { set location [list [expr {$::die_width - $::pin_depth / 2}] $at]; set size [list $::pin_depth $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  lappend ::order_lines [format "%s %s %.3f %s" $edge $layer_name $at $name]
}

# North and south: chain and pass-through buses on M5 and M7 from 40 um
# eastward. The chain group is centred over the weight SRAMs, which take its
# data, and the pass-through bits fill the rest in order. Each output takes
# the x and layer of its input, so that instances abut.
set vertical_low 40.0
set vertical_high [expr {[microns [$core xMax]] - 1.0}]
set vertical_slots [dict create]
foreach layer {M5 M7} {
  dict set vertical_slots $layer [free_tracks $layer {north south} $vertical_low $vertical_high]
}

set weight_east 0
set weight_west $die_width
foreach role {b0h0 b0h1 b1h0 b1h1} {
  set box [[sram_by_role $role] getBBox]
  set weight_west [expr {min($weight_west, [microns [$box xMin]])}]
  set weight_east [expr {max($weight_east, [microns [$box xMax]])}]
}
set spine [expr {($weight_west + $weight_east) / 2.0}]
set north_count [expr {[llength $chain_in] + [llength $pass_in]}]
set pitch [expr {($vertical_high - $vertical_low) / $north_count}]
set chain_start [expr {round(($spine - $vertical_low) / $pitch) - [llength $chain_in] / 2}]
set chain_start [expr {max(0, min($chain_start, [llength $pass_in]))}]
set north_names [concat [lrange $pass_in 0 [expr {$chain_start - 1}]] $chain_in [lrange $pass_in $chain_start end]]

foreach pin [spread_pins $north_names {M5 M7} $vertical_slots $vertical_low $vertical_high] {
  lassign $pin name layer position
  place_edge_pin north $name $layer $position
  if {[string match chain_in_* $name]} {
    set output [string map {chain_in_ chain_out_} $name]
  } else {
    set output [string map {pt_in pt_out} $name]
  }
  place_edge_pin south $output $layer $position
}

# West: the activation stream on M6 across the activation SRAMs, and on
# M4 and M6 where no SRAM stands in front
set horizontal_low [expr {[microns [$core yMin]] + 1.0}]
set horizontal_high [expr {[microns [$core yMax]] - 1.0}]
set west_slots [dict create]
foreach layer {M4 M6} {
  dict set west_slots $layer [free_tracks $layer west $horizontal_low $horizontal_high]
}
set shielded {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < [dbu 5.0]} {
    lappend shielded [list [$box yMin] [$box yMax]]
  }
}
set open_m4 {}
foreach track [dict get $west_slots M4] {
  set covered 0
  foreach span $shielded {
    if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_m4 $track
  }
}
dict set west_slots M4 $open_m4

set act_data [bus_bits act_data]
set west_names [concat [lreverse [lrange $act_data 128 end]] {act_valid act_ready} [lreverse [lrange $act_data 0 127]]]
set west_count [llength $west_names]
set west_step [expr {double($horizontal_high - $horizontal_low) / $west_count}]
set west_used [dict create]
set index 0
foreach name $west_names {
  set target [dbu [expr {$horizontal_high - ($index + 0.5) * $west_step}]]
  set layer M6
  if {$index % 2 == 1} {
    foreach track $open_m4 {
      if {abs($track - $target) < [dbu $west_step]} {
        set layer M4
        break
      }
    }
  }
  set best ""
  foreach track [dict get $west_slots $layer] {
    if {[dict exists $west_used $layer,$track]} {
      continue
    }
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  dict set west_used $layer,$best 1
  place_edge_pin west $name $layer $best
  incr index
}

# East: AXI4-Lite and results above the clock entry, scan below it. The
# clocks and the core reset stand at mid-height.
set east_slots [dict create]
foreach layer {M4 M6} {
  dict set east_slots $layer [free_tracks $layer east $horizontal_low $horizontal_high]
}
set middle [expr {($horizontal_low + $horizontal_high) / 2.0}]
set axi_ports {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
               axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr
               axi_rvalid axi_rready axi_rdata axi_rresp axi_aresetn}
set upper_names [lreverse [ports_in_order [concat $axi_ports {res_valid res_ready res_data}]]]
set clock_names {axi_clk clk rst_n}
set scan_names {scan_en}
foreach name [bus_bits scan_in] {
  lappend scan_names $name [string map {scan_in scan_out} $name]
}
set scan_names [lreverse $scan_names]

foreach pin [spread_pins $upper_names {M4 M6} $east_slots [expr {$middle + 2.0}] $horizontal_high] {
  lassign $pin name layer position
  place_edge_pin east $name $layer $position
}
foreach pin [spread_pins $clock_names {M6 M6 M4} $east_slots [expr {$middle - 0.5}] [expr {$middle + 0.5}]] {
  lassign $pin name layer position
  place_edge_pin east $name $layer $position
}
foreach pin [spread_pins $scan_names {M4 M6} $east_slots $horizontal_low [expr {$middle - 2.0}]] {
  lassign $pin name layer position
  place_edge_pin east $name $layer $position
}

# Every signal port placed once, on M4 to M7 and on the die edge
set placed_count 0
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  incr signal_count
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    flow_fail "[$bterm getName] has [llength $pins] pins"
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {[lsearch {M4 M5 M6 M7} $layer] < 0} {
      flow_fail "[$bterm getName] is on $layer"
    }
  }
  incr placed_count
}
if {$placed_count != [llength $order_lines]} {
  flow_fail "$placed_count ports, [llength $order_lines] pins placed"
}
puts "pins: $placed_count of $signal_count signal ports placed"

set order_file [open $build_dir/floorplan/pin_order.txt w]
puts $order_file "# edge layer position_um port (x on north and south, y on west and east)"
foreach line $order_lines {
  puts $order_file $line
}
close $order_file

write_stage floorplan pins
