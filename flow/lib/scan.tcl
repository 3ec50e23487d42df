# Scan flops and chains

# Swap every DFFHQNx1..3 for the SDFH of the same drive and Vt. The two
# masters differ in pin count, so each flop is rebuilt under its own name
# with D, CLK and QN on their old nets and SE on the scan enable.
proc scan_replace_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable_port]
  if {$enable_net eq "NULL"} {
    flow_fail "no net on port $scan_enable_port"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      flow_fail "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  # Any other flop left here would break a chain
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      flow_fail "flop [$inst getName] ($master_name) has no scan twin"
    }
  }
  puts "scan: $swapped flops replaced by scan flops"
  return $swapped
}

proc scan_flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gate above a flop before the tree is built: the driver of its
# clock net, through any buffers, or the clock port for an ungated flop
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  flow_fail "scan: [$inst getName] has no clock"
}

# Snake through the flops of one branch in horizontal bands, starting at the
# corner nearest to where the chain stands. Returns the ordered flops and
# the point where the snake ends.
proc order_branch {flops from_x from_y band_height} {
  set items [lmap inst $flops {list $inst {*}[inst_center $inst]}]
  set ys [lmap item $items {lindex $item 2}]
  set xs [lmap item $items {lindex $item 1}]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set downward [expr {abs($from_y - $high_y) <= abs($from_y - $low_y)}]
  set westward [expr {abs($from_x - [tcl::mathfunc::max {*}$xs]) <= abs($from_x - [tcl::mathfunc::min {*}$xs])}]

  set bands [dict create]
  foreach item $items {
    set offset [expr {$downward ? $high_y - [lindex $item 2] : [lindex $item 2] - $low_y}]
    dict lappend bands [expr {int($offset / $band_height)}] $item
  }
  set ordered {}
  foreach band [lsort -integer [dict keys $bands]] {
    set direction [expr {$westward ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 [dict get $bands $band]] {
      lappend ordered [lindex $item 0]
      set last $item
    }
    set westward [expr {!$westward}]
  }
  return [list $ordered [lindex $last 1] [lindex $last 2]]
}

# One path through all flops of a clock. The flops of each clock branch
# stay together, so that neighbours in a chain hang on one clock gate and
# later on nearby leaves of its tree. A step between two gated branches
# sees their whole skew and takes a delay cell or two, which is why the
# branches are not mixed by location. The branches follow each other by
# the nearest centre, from the north-east corner, where the scan ports are.
proc order_by_branch {flops band_height} {
  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [clock_branch $inst] $inst
  }
  set centres [dict create]
  dict for {branch members} $branches {
    set xs [lmap inst $members {lindex [inst_center $inst] 0}]
    set ys [lmap inst $members {lindex [inst_center $inst] 1}]
    dict set centres $branch [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }

  set die [[ord::get_db_block] getDieArea]
  set at_x [$die xMax]
  set at_y [$die yMax]
  set ordered {}
  while {[dict size $centres] > 0} {
    set nearest ""
    dict for {branch centre} $centres {
      set gap [expr {abs([lindex $centre 0] - $at_x) + abs([lindex $centre 1] - $at_y)}]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $branch
        set nearest_gap $gap
      }
    }
    lassign [order_branch [dict get $branches $nearest] $at_x $at_y $band_height] members at_x at_y
    lappend ordered {*}$members
    dict unset centres $nearest
  }
  return [list $ordered [dict size $branches]]
}

proc disconnect_port {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_dead_logic $net
  }
  return $bterm
}

# Remove a net that drives nothing, with the tie or buffer behind it
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_logic $input
  }
}

proc net_of_pin {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# A buffer between a scan port and its chain, placed at the port's pin
proc scan_port_buffer {port_name master_name {inner ""}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set plain_name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${plain_name}_buffer"]
  if {$inner eq ""} {
    set inner [odb::dbNet_create $block "${plain_name}_inner"]
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm Y] connect [$bterm getNet]
    [$buffer findITerm A] connect $inner
  }
  return $inner
}

# The last QN of a chain reaches its port through an AND with the scan
# enable, so scan_out stays 0 in functional mode as the RTL's tie gives it.
proc scan_output_gate {port_name chain_end scan_enable_net} {
  set block [ord::get_db_block]
  set plain_name [string map {[ _ ] {}} $port_name]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "${plain_name}_gate"]
  set gated [odb::dbNet_create $block "${plain_name}_gated"]
  set pin_box [lindex [[lindex [[$block findBTerm $port_name] getBPins] 0] getBoxes] 0]
  $gate setLocation [$pin_box xMin] [$pin_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $gated
  return $gated
}

# Stitch placed scan flops into chains. The flops of the divided clock form
# the last chain alone. The core-clock flops are put on one path by clock
# branch and cut into chains of equal length, and each chain goes to the
# ports at the height nearest its own mean. Every scan port gets its own
# buffer.
proc scan_stitch {chain_count core_clock divided_clock buffer_master list_file} {
  set block [ord::get_db_block]

  set core_flops [scan_flops_of_clock $core_clock]
  set divided_flops [scan_flops_of_clock $divided_clock]
  set all_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr all_flops
    }
  }
  if {[llength $core_flops] + [llength $divided_flops] != $all_flops} {
    flow_fail "scan: $all_flops scan flops, but [llength $core_flops] on $core_clock and [llength $divided_flops] on $divided_clock"
  }

  set band_height [dbu 5.4]
  lassign [order_by_branch $core_flops $band_height] path branch_count
  puts "scan: $branch_count clock branches of $core_clock"

  set core_count [expr {$chain_count - 1}]
  set pieces {}
  set start 0
  for {set piece 0} {$piece < $core_count} {incr piece} {
    set end [expr {($piece + 1) * [llength $path] / $core_count}]
    set members [lrange $path $start [expr {$end - 1}]]
    set start $end
    set mean_y [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [inst_center $inst] 1}]] / [llength $members]}]
    lappend pieces [list $members $mean_y]
  }
  set pieces [lsort -real -decreasing -index 1 $pieces]

  set port_heights {}
  for {set k 0} {$k < $core_count} {incr k} {
    lappend port_heights [list $k [lindex [[$block findBTerm "scan_in\[$k\]"] getFirstPinLocation] 2]]
  }
  set ports_by_height [lsort -integer -decreasing -index 1 $port_heights]

  set chains {}
  foreach piece $pieces port $ports_by_height {
    dict set chains [lindex $port 0] [list $core_clock [lindex $piece 0]]
  }
  lassign [order_by_branch $divided_flops $band_height] divided_path
  dict set chains $core_count [list $divided_clock $divided_path]

  set list [open $list_file w]
  puts $list "# chain index, clock, length, scan input, scan output, then its flops from scan_in to scan_out"
  puts $list "# each flop passes QN to the next SI, so the data is inverted at every stage"
  foreach k [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $k] clock flops
    set in_port "scan_in\[$k\]"
    set out_port "scan_out\[$k\]"

    set in_bterm [$block findBTerm $in_port]
    if {[$in_bterm getNet] eq "NULL"} {
      $in_bterm connect [odb::dbNet_create $block $in_port]
    }
    set previous [scan_port_buffer $in_port $buffer_master]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [net_of_pin $inst QN]
    }
    set out_bterm [disconnect_port $out_port]
    set out_net_name $out_port
    if {[$block findNet $out_net_name] ne "NULL"} {
      set out_net_name "${out_port}_port"
    }
    $out_bterm connect [odb::dbNet_create $block $out_net_name]
    set gated [scan_output_gate $out_port $previous [[[lindex $flops 0] findITerm SE] getNet]]
    scan_port_buffer $out_port $buffer_master $gated

    puts $list "chain $k $clock [llength $flops] $in_port $out_port"
    foreach inst $flops {
      puts $list "  [string map {\\ {}} [$inst getName]]"
    }
  }
  close $list
  puts "scan: [dict size $chains] chains stitched, list in $list_file"
}
