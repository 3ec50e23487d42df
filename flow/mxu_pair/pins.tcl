# Oise-MXU pair pins

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_pair_stage_db floorplan pdn
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set pin_depth 0.2

proc nearest_track {layer_name position} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {[[$::tech findLayer $layer_name] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set best ""
  foreach track $tracks {
    if {$best eq "" || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}

# Each port takes the layer of the block pin that it serves and stands
# on the die edge that faces that pin: at the pin's x on the north and
# south edges, and on the track nearest the pin's y on the west and east
# edges.
set order_lines {}
proc place_port {name edge layer_name position} {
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

# Block pins that a port serves, by the edge of the block they lie on
proc served_pins {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    flow_fail "port [$bterm getName] has no net"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::block_master} {
      continue
    }
    lassign [iterm_pin_box $iterm] layer x0 y0 x1 y1
    set box [[$iterm getInst] getBBox]
    if {$y1 == [$box yMax]} {
      set edge north
    } elseif {$y0 == [$box yMin]} {
      set edge south
    } elseif {$x0 == [$box xMin]} {
      set edge west
    } elseif {$x1 == [$box xMax]} {
      set edge east
    } else {
      flow_fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on an edge"
    }
    lappend found [list $edge $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return $found
}

# Ports of one block
set shared {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [served_pins $bterm]
  if {[llength $pins] == 2} {
    lappend shared $bterm
    continue
  }
  if {[llength $pins] != 1} {
    flow_fail "port [$bterm getName] serves [llength $pins] block pins"
  }
  lassign [lindex $pins 0] edge layer x y
  if {$edge in {north south}} {
    place_port [$bterm getName] $edge $layer $x
  } else {
    place_port [$bterm getName] $edge $layer [nearest_track $layer $y]
  }
}

# Shared ports: clocks, resets and scan enable. They stand on the east
# edge where the blocks meet. The clock pins of both blocks are at their
# mid-height, so from there both clock branches have the same length. The
# clocks take the middle and the other three stand a micron apart on
# both sides.
set middle [microns [[[block_instance u_north] getBBox] yMin]]
set offsets {clk 0.0 axi_clk 1.0 rst_n -1.0 axi_aresetn 2.0 scan_en -2.0}
foreach bterm $shared {
  set name [$bterm getName]
  if {![dict exists $offsets $name]} {
    flow_fail "no place for the shared port $name"
  }
  set pins [served_pins $bterm]
  set layer [lindex $pins 0 1]
  if {[lindex $pins 0 0] ne "east" || [lindex $pins 1 0] ne "east" || [lindex $pins 1 1] ne $layer} {
    flow_fail "the block pins of $name are not on the east edge on one layer"
  }
  place_port $name east $layer [nearest_track $layer [dbu [expr {$middle + [dict get $offsets $name]}]]]
}

# Every signal port placed once, on M4 to M7 and on the die edge
set placed_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    flow_fail "[$bterm getName] has [llength $pins] pins"
  }
  foreach box [[lindex $pins 0] getBoxes] {
    if {[[$box getTechLayer] getName] ni {M4 M5 M6 M7}} {
      flow_fail "[$bterm getName] is on [[$box getTechLayer] getName]"
    }
  }
  incr placed_count
}
if {$placed_count != [llength $order_lines]} {
  flow_fail "$placed_count ports, [llength $order_lines] pins placed"
}
puts "pins: $placed_count signal ports placed, [llength $shared] of them shared"

set order_file [open $build_dir/floorplan/pin_order.txt w]
puts $order_file "# edge layer position_um port (x on north and south, y on west and east)"
foreach line [lsort $order_lines] {
  puts $order_file $line
}
close $order_file

write_stage floorplan pins
