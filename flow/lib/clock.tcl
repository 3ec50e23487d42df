# Clock tree procedures

# Latency of the rising edge at a clock pin, midway between early and late
proc pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Latency at every register of a clock, keyed by instance name. Macros and
# clock gates are no sinks of the tree and are left out.
proc register_latencies {clock corner} {
  set latencies [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} {
      continue
    }
    set latency [pin_latency $pin $clock $corner]
    if {$latency ne ""} {
      dict set latencies [get_full_name $inst] $latency
    }
  }
  return $latencies
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers that launch to an output or capture from an input, scan ports
# aside
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match scan_* $name]} {
      continue
    }
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set names [dict create]
  foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set names [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to $outputs -startpoints_only -only_cells] {
    dict set names [get_full_name $inst] 1
  }
  return $names
}

# One line a register: clock, corner, latency in ps, whether it is on a
# port path, instance
proc write_clock_latencies {file_name clocks corners} {
  set on_ports [port_registers]
  set out [open $file_name w]
  puts $out "clock\tcorner\tlatency_ps\tport\tregister"
  foreach corner $corners {
    foreach clock $clocks {
      dict for {name latency} [register_latencies $clock $corner] {
        puts $out [format "%s\t%s\t%.1f\t%d\t%s" $clock $corner $latency [dict exists $on_ports $name] $name]
      }
    }
  }
  close $out
}

proc report_clock_window {clocks corners} {
  foreach corner $corners {
    foreach clock $clocks {
      set values [dict values [register_latencies $clock $corner]]
      puts [format "clock %s at %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_of $values]]
    }
  }
}

# Nets of a clock's own tree below its port, through buffers and inverters
# only, so that no gated branch is among them
proc ungated_tree_nets {port_name} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port_name] getNet]]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getMTerm] ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock gates that drive an SRAM clock pin, directly or through one buffer,
# each with the macro's clock pin.
# Their clock inputs are taken off the tree before it is built. Returns
# {gate macro_iterm net} triples.
proc detach_sram_gates {master_name pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set macro_iterm [$inst findITerm $pin_name]
    set gated [$macro_iterm getNet]
    if {$gated eq "NULL"} {
      flow_fail "[$inst getName]/$pin_name is not connected"
    }
    set driver [net_driver $gated]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set gated [[[$driver getInst] findITerm A] getNet]
      set driver [net_driver $gated]
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      flow_fail "[$inst getName]/$pin_name is not driven by a clock gate"
    }
    if {[llength [$gated getITerms]] != 2} {
      flow_fail "the clock gate of [$inst getName] drives more than the macro"
    }
    set gate [$driver getInst]
    set clock_iterm [$gate findITerm CLK]
    set net [$clock_iterm getNet]
    if {$net eq "NULL"} {
      flow_fail "[$gate getName]/CLK is not connected"
    }
    lappend detached [list $gate $macro_iterm [$net getName]]
    $clock_iterm disconnect
  }
  return $detached
}

# Each SRAM's clock gate and a buffer behind it beside the macro's clock
# pin. The gate alone takes 60 to 85 ps at SS to drive the 25 fF pin, which
# all counts between the tree and the macro; the buffer halves that. The
# buffer is kept out of repair. The gate stays free, since the tree step
# takes its clock pin off the net, and the repair list holds no gates.
proc place_sram_gates {master_name pin_name buffer_master} {
  set block [ord::get_db_block]
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set macro_iterm [$inst findITerm $pin_name]
    set gated [$macro_iterm getNet]
    set driver [net_driver $gated]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      flow_fail "[$inst getName]/$pin_name is not driven by a clock gate"
    }
    set gate [$driver getInst]

    set name [string map {. _ / _ \\ {} [ _ ] _} [$gate getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    $buffered setSigType CLOCK
    $macro_iterm disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $macro_iterm connect $buffered

    # Just outside the macro, on the side of its pins
    lassign [iterm_location $macro_iterm] pin_x pin_y
    set box [$inst getBBox]
    set gap [dbu 1.0]
    if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
      set buffer_x [expr {[$box xMax] + $gap}]
      set gate_x [expr {$buffer_x + [[$buffer getMaster] getWidth] + $gap}]
    } else {
      set buffer_x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
      set gate_x [expr {$buffer_x - $gap - [[$gate getMaster] getWidth]}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $pin_y
    set_dont_touch [list [$buffer getName]]
    incr placed
  }
  global_connect
  return $placed
}

# Hang a detached clock pin on the tree through a buffer of its own. The
# buffer stands beside the tree net's driver, or halfway to the pin, so
# that most of the long wire loads the buffer and not the tree. The eight
# tree nets whose arrival, with about 30 ps for the buffer and 0.4 ps a
# micron for the wire, comes closest to the target are tried with each
# buffer size and place, and the one timed closest is kept. Where the
# arrival is timed at a pin behind a clock gate, a second round ranks the
# nets again with the gate's delay that the first round measured.
proc hang_clock_pin {inst pin_name tree_nets clock target corner buffer_masters {timed_iterm ""}} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin_name]
  if {$timed_iterm eq ""} {
    set timed_iterm $iterm
  }
  set pin_at [iterm_location $iterm]

  set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_masters 0]] ${name}_clock_buffer]
  $buffer setPlacementStatus PLACED
  set local [odb::dbNet_create $block ${name}_clock]
  $local setSigType CLOCK
  [$buffer findITerm Y] connect $local
  $iterm connect $local
  global_connect

  set best ""
  set behind 0.0
  set rounds [expr {$timed_iterm eq $iterm ? 1 : 2}]
  for {set round 0} {$round < $rounds} {incr round} {
    set guesses {}
    foreach net $tree_nets {
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set arrival [pin_latency [sta_pin $driver] $clock $corner]
      if {$arrival eq ""} {
        continue
      }
      set wire [microns [distance [iterm_location $driver] $pin_at]]
      lappend guesses [list [expr {abs($arrival + 30.0 + 0.4 * $wire + $behind - $target)}] $net]
    }
    set guesses [lsort -real -index 0 $guesses]

    foreach guess [lrange $guesses 0 7] {
      set net [lindex $guess 1]
      lassign [iterm_location [net_driver $net]] driver_x driver_y
      set places [list [list $driver_x $driver_y] \
        [list [expr {($driver_x + [lindex $pin_at 0]) / 2}] [expr {($driver_y + [lindex $pin_at 1]) / 2}]]]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      foreach place $places {
        $buffer setLocation {*}$place
        foreach master $buffer_masters {
          $buffer swapMaster [[ord::get_db] findMaster $master]
          estimate_parasitics -placement
          set arrival [pin_latency [sta_pin $timed_iterm] $clock $corner]
          if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
            set best [list $arrival $net $master $place [pin_latency [sta_pin $iterm] $clock $corner]]
          }
        }
      }
    }
    set behind [expr {[lindex $best 0] - [lindex $best 4]}]
  }
  lassign $best arrival net master place
  $buffer setLocation {*}$place
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer swapMaster [[ord::get_db] findMaster $master]
  set_dont_touch [list [$buffer getName]]
  estimate_parasitics -placement
  puts [format "clock: %s/%s hangs on %s through %s, %s at %.1f ps, target %.1f ps, %.1f ps behind the pin" \
    [$inst getName] $pin_name [$net getName] $master [[$timed_iterm getInst] getName] $arrival $target $behind]
  return $arrival
}

# Delay a whole tree by a chain of buffers behind its port, placed beside
# the pin, until the mean latency of its registers is within half a stage
# of the target. A chain shifts every register alike, so each stage is
# timed at one register and the mean is measured again at the end.
proc delay_clock_root {port_name clock target corner buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  lassign [$bterm getFirstPinLocation] found x y
  set step_x [dbu 2.0]
  set latencies [register_latencies $clock $corner]
  set start [mean_of [dict values $latencies]]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[dict exists $latencies [get_full_name [get_property $pin instance]]]} {
      set sample $pin
      break
    }
  }
  set sample_start [pin_latency $sample $clock $corner]
  set mean $start
  set stages 0
  set stage_delay 0.0
  while {$target - $mean > $stage_delay / 2.0} {
    set net [$bterm getNet]
    incr stages
    set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_master \
      -buffer_name ${port_name}_delay_$stages -net_name ${port_name}_delayed_$stages \
      -location [list [microns [expr {$x - $stages * $step_x}]] [microns $y]]]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set mean [expr {$start + [pin_latency $sample $clock $corner] - $sample_start}]
    set stage_delay [expr {($mean - $start) / $stages}]
    if {$stage_delay <= 0.0} {
      flow_fail "a delay stage on $port_name added nothing"
    }
  }
  set mean [mean_of [dict values [register_latencies $clock $corner]]]
  puts [format "clock: %s delayed by %d stages of %s, mean latency %.1f ps, target %.1f ps" \
    $clock $stages $buffer_master $mean $target]
  return $mean
}
