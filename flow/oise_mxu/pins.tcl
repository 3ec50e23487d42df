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
# pin on the free track of its layer nearest its share of the span. A pin
# only takes a track above the last pin of its layer, so that the pins of
# every layer keep the listed order where straps crowd them.
# Returns {name layer position} with the position in dbu.
proc spread_pins {names layers slots low high} {
  set count [llength $names]
  set step [expr {double([dbu $high] - [dbu $low]) / $count}]
  set placed {}
  set last [dict create]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {[dbu $low] + ($index + 0.5) * $step}]
    set best ""
    foreach track [dict get $slots $layer] {
      if {[dict exists $last $layer] && $track <= [dict get $last $layer]} {
        continue
      }
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
      if {$track > $target} {
        break
      }
    }
    if {$best eq ""} {
      flow_fail "no free $layer track for $name"
    }
    dict set last $layer $best
    lappend placed [list $name $layer $best]
    incr index
  }
  return $placed
}

set pin_depth 0.2
set position_lines {}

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
  lappend ::position_lines [format "%s %s %.3f %s" $edge $layer_name $at $name]
}

# Pin order file
proc expand_ports {token} {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(\[([0-9]+):([0-9]+)\])?$} $token -> base range first last]} {
    flow_fail "cannot read the port list entry $token"
  }
  if {$range eq ""} {
    return [list $base]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

set order_path [flow_require_file [flow_env PIN_ORDER]]
set order_file [open $order_path]
set spans {}
set span_ports [dict create]
set span_layers [dict create]
set listed [dict create]
foreach line [split [read $order_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 4} {
    flow_fail "cannot read the pin order line: $line"
  }
  lassign $words edge span layers
  if {$edge ni {north south west east}} {
    flow_fail "unknown edge $edge in the pin order"
  }
  set key "$edge $span"
  if {![dict exists $span_ports $key]} {
    lappend spans $key
    dict set span_ports $key {}
    dict set span_layers $key [split $layers ,]
  } elseif {[dict get $span_layers $key] ne [split $layers ,]} {
    flow_fail "the groups of span $key name different layers"
  }
  foreach token [lrange $words 3 end] {
    foreach name [expand_ports $token] {
      if {[$block findBTerm $name] eq "NULL"} {
        flow_fail "the pin order lists $name, which is no port"
      }
      if {[dict exists $listed $name]} {
        flow_fail "the pin order lists $name twice"
      }
      dict set listed $name 1
      dict lappend span_ports $key $name
    }
  }
}
close $order_file

# Free tracks. On the west edge the activation SRAMs stand against the
# edge and block M1 to M4, so M4 tracks in front of them are taken out. The
# long-token cell's SRAMs stand 3 um in, which leaves the wires room to rise
# to M5 before them.
set shielded {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < [dbu 2.0]} {
    lappend shielded [list [expr {[$box yMin] - [dbu 0.5]}] [expr {[$box yMax] + [dbu 0.5]}]]
  }
}

proc edge_slots {edge layers low high} {
  set slots [dict create]
  set reach [expr {$edge in {north south} ? {north south} : $edge}]
  foreach layer $layers {
    set tracks [free_tracks $layer $reach $low $high]
    if {$edge eq "west" && $layer eq "M4"} {
      set open {}
      foreach track $tracks {
        set covered 0
        foreach span $::shielded {
          if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend open $track
        }
      }
      set tracks $open
    }
    dict set slots $layer $tracks
  }
  return $slots
}

# Spread spans first, so that the south edge can follow the north
set north_pins [dict create]
foreach key $spans {
  lassign $key edge span
  if {$span eq "north"} {
    continue
  }
  if {![regexp {^([0-9.]+)\.\.([0-9.]+)$} $span -> low high]} {
    flow_fail "cannot read the span $span"
  }
  set layers [dict get $span_layers $key]
  set slots [edge_slots $edge $layers $low $high]
  foreach pin [spread_pins [dict get $span_ports $key] $layers $slots $low $high] {
    lassign $pin name layer position
    place_edge_pin $edge $name $layer $position
    if {$edge eq "north"} {
      dict set north_pins $name [list $layer $position]
    }
  }
}

# South outputs stand at the x and layer of their inputs, so that instances abut
foreach key $spans {
  lassign $key edge span
  if {$span ne "north"} {
    continue
  }
  if {$edge ne "south"} {
    flow_fail "only south groups can follow the north edge"
  }
  foreach name [dict get $span_ports $key] {
    set input [string map {chain_out_ chain_in_ pt_out pt_in} $name]
    if {![dict exists $north_pins $input]} {
      flow_fail "$name has no north input $input"
    }
    lassign [dict get $north_pins $input] layer position
    if {$layer ni [dict get $span_layers $key]} {
      flow_fail "$name would go on $layer, which its group does not name"
    }
    place_edge_pin south $name $layer $position
  }
}

# Every signal port placed once, on M4 to M7 and on the die edge
set placed_count 0
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  incr signal_count
  if {![dict exists $listed [$bterm getName]]} {
    flow_fail "[$bterm getName] is not in the pin order"
  }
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
if {$placed_count != [llength $position_lines]} {
  flow_fail "$placed_count ports, [llength $position_lines] pins placed"
}
puts "pins: $placed_count of $signal_count signal ports placed"

# Pin positions as placed, beside the database
set positions [open $build_dir/floorplan/pin_positions.txt w]
puts $positions "# Oise-MXU pin positions, written by flow/oise_mxu/pins.tcl from $order_path"
puts $positions "# edge layer position_um port (x on north and south, y on west and east)"
foreach line $position_lines {
  puts $positions $line
}
close $positions

write_stage floorplan pins
