# Metal-only changes with spare cells

# Instances by their plain name, without the escapes of the netlist
proc plain_instances {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  return $names
}

# A register of the RTL, found by its name as synthesis keeps it
proc rtl_register {name} {
  set found {}
  dict for {plain inst} $::eco_instances {
    if {[string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "eco: expected one register $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The net where a signal leaves logic: back through buffers and delay cells
proc logic_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# The gate behind a pin, through buffers, checked against the master that
# the change was written for
proc gate_behind {inst pin master_pattern} {
  set driver [net_driver [logic_net [pin_net $inst $pin]]]
  if {$driver eq ""} {
    flow_fail "eco: nothing drives [$inst getName]/$pin"
  }
  set gate [$driver getInst]
  if {![string match $master_pattern [[$gate getMaster] getName]]} {
    flow_fail "eco: [$inst getName]/$pin is driven by [[$gate getMaster] getName], not $master_pattern"
  }
  return $gate
}

# An input port's signal after its port buffer
proc input_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    flow_fail "eco: $port has no single port buffer"
  }
  return [pin_net [[lindex $loads 0] getInst] Y]
}

# An output port's signal where it leaves logic
proc output_port_net {port} {
  return [logic_net [[[ord::get_db_block] findBTerm $port] getNet]]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Of a net and the copies that buffers make of it, the one whose driver
# stands nearest to a point
proc nearest_copy {net point} {
  set best $net
  set best_gap ""
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set driver [net_driver $current]
    if {$driver ne ""} {
      lassign [iterm_point $driver] x y
      set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best $current
        set best_gap $gap
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend queue [pin_net [$iterm getInst] Y]
      }
    }
  }
  return $best
}

# Spare cells by group: the gates by kind, the flops by clock
proc spare_inventory {} {
  set groups [dict create]
  dict for {plain inst} $::eco_instances {
    if {![regexp {^(spare_[a-z_]+_\d+)_([a-z0-9]+)_(\d+)$} $plain -> group kind index]} {
      continue
    }
    if {$kind eq "tie"} {
      continue
    }
    if {$kind eq "flop"} {
      set kind "flop_[clock_branch $inst]"
    }
    dict lappend groups $group [list $kind $inst]
  }
  return $groups
}

proc group_centre {members} {
  set xs {}
  set ys {}
  foreach member $members {
    set box [[lindex $member 1] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The group nearest to a point that holds every kind that the cells need,
# each cell taking an unused spare of its kind
proc take_spares {cells point} {
  set best ""
  dict for {group members} $::eco_spares {
    set free [dict create]
    foreach member $members {
      lassign $member kind inst
      if {[lsearch -exact $::eco_used $inst] < 0} {
        dict lappend free $kind $inst
      }
    }
    set enough 1
    set need [dict create]
    foreach cell $cells {
      dict incr need [lindex $cell 1]
    }
    dict for {kind count} $need {
      if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    lassign [group_centre $members] x y
    set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $gap < $best_gap} {
      set best $group
      set best_gap $gap
      set best_free $free
    }
  }
  if {$best eq ""} {
    flow_fail "eco: no spare group holds [lmap cell $cells {lindex $cell 1}]"
  }
  set taken [dict create]
  foreach cell $cells {
    lassign $cell name kind
    set list [dict get $best_free $kind]
    dict set taken $name [lindex $list 0]
    dict set best_free $kind [lrange $list 1 end]
    lappend ::eco_used [lindex $list 0]
  }
  puts [format "eco: group %s, %.1f um from the logic it joins" $best [microns $best_gap]]
  return $taken
}

# Connect one pin, remembering the nets it leaves and joins
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}
