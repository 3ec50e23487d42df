# Spare cells for metal-only changes

# Gates of one spare group, as master and count. Their inputs are tied low
# and they are kept out of repair, so a later change can rewire them with
# metal alone.
set spare_gates {
  INVx1_ASAP7_75t_L   inv   3
  NAND2x1_ASAP7_75t_L nand2 2
  NOR2x1_ASAP7_75t_L  nor2  2
  AND2x2_ASAP7_75t_L  and2  2
  OR2x2_ASAP7_75t_L   or2   1
  AOI21x1_ASAP7_75t_L aoi21 1
  OAI21x1_ASAP7_75t_L oai21 1
  AO22x1_ASAP7_75t_L  ao22  1
  BUFx2_ASAP7_75t_L   buf   1
  HB1xp67_ASAP7_75t_L delay 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads 10

# Placed cells whose names start with one of the prefixes
proc unit_cells {prefixes} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match "${prefix}*" [core_name [$inst getName]]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Unit cells within 10 um of a point, both ways
proc spare_neighbours {points point} {
  lassign $point x y
  set reach [dbu 10.0]
  set count 0
  foreach other $points {
    if {abs([lindex $other 0] - $x) <= $reach && abs([lindex $other 1] - $y) <= $reach} {
      incr count
    }
  }
  return $count
}

# Points spread over a unit's cells: the cells are cut into columns of equal
# count by x, each column into parts of equal count by y, and each part
# gives its median cell. The points follow the unit's own density. A median
# with fewer than 50 of the unit's cells within 10 um, such as a control cell
# among a few in a weight channel, gives way to the nearest cell of its part
# with 100, or else to the one with most. In a channel, repair and
# legalization later spread the few cells that global placement put there,
# and the group would stand nearly alone. Every median of release 1.3's and
# 1.4's layouts has 53 or more.
proc spare_anchors {cells columns rows} {
  set points [lmap inst $cells {inst_center $inst}]
  set points [lsort -integer -index 0 $points]
  set anchors {}
  set count [llength $points]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set part [lsort -integer -index 1 [lrange $points $first $last]]
    set part_count [llength $part]
    for {set row 0} {$row < $rows} {incr row} {
      set low [expr {$row * $part_count / $rows}]
      set high [expr {($row + 1) * $part_count / $rows - 1}]
      set slice [lsort -integer -index 0 [lrange $part $low $high]]
      set middle [lindex $slice [expr {[llength $slice] / 2}]]
      if {[spare_neighbours $points $middle] < 50} {
        set nearest ""
        set densest ""
        foreach candidate $slice {
          set neighbours [spare_neighbours $points $candidate]
          set distance [expr {abs([lindex $candidate 0] - [lindex $middle 0]) + abs([lindex $candidate 1] - [lindex $middle 1])}]
          if {$neighbours >= 100 && ($nearest eq "" || $distance < [lindex $nearest 0])} {
            set nearest [list $distance $candidate]
          }
          if {$densest eq "" || $neighbours > [lindex $densest 0]} {
            set densest [list $neighbours $candidate]
          }
        }
        set middle [lindex [expr {$nearest ne "" ? $nearest : $densest}] 1]
      }
      puts [format "spares: anchor at %.1f, %.1f um among %d cells within 10 um" [microns [lindex $middle 0]] [microns [lindex $middle 1]] [spare_neighbours $points $middle]]
      lappend anchors $middle
    }
  }
  return $anchors
}

# Tie-low cells for a group, each driving at most spare_tie_loads pins
proc spare_tie_net {group x y} {
  upvar #0 spare_tie_state state
  if {[info exists state($group)] && [lindex $state($group) 1] < $::spare_tie_loads} {
    lassign $state($group) net loads
    set state($group) [list $net [expr {$loads + 1}]]
    return $net
  }
  set block [ord::get_db_block]
  set index [expr {[info exists state($group,count)] ? $state($group,count) : 0}]
  set state($group,count) [expr {$index + 1}]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_tie] "${group}_tie_$index"]
  set net [odb::dbNet_create $block "${group}_tie_${index}_low"]
  [$tie findITerm L] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  dict set ::spare_points [$tie getName] [list $x $y]
  lappend ::spare_kept [$tie getName]
  lappend ::spare_tie_nets [$net getName]
  set state($group) [list $net 1]
  return $net
}

# One group at a point: the gates above and one scan flop for each clock
# named. The flops hang on the clock port's net, so the tree builder puts
# them on the ungated tree, and their scan enable is the one of the
# functional flops.
proc add_spare_group {group point clocks scan_enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $point x y

  foreach {master_name kind count} $::spare_gates {
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "${group}_${kind}_$k"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [spare_tie_net $group $x $y]
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend ::spare_kept [$inst getName]
      dict set ::spare_points [$inst getName] $point
    }
  }

  set master [$db findMaster $::spare_flop]
  set k 0
  foreach clock $clocks {
    set inst [odb::dbInst_create $block $master "${group}_flop_$k"]
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$inst findITerm SE] connect $scan_enable_net
    [$inst findITerm D] connect [spare_tie_net $group $x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::spare_points [$inst getName] $point
    incr k
  }
}

# Spare groups over each unit's region. Each entry names the region, the
# cell-name prefixes of its units, its grid of groups (columns and rows) and
# the clocks of the flops in each group.
proc add_spare_cells {regions} {
  set block [ord::get_db_block]
  set ::spare_kept {}
  set ::spare_tie_nets {}
  set ::spare_points [dict create]

  # The scan enable as the functional flops see it, behind its port buffer
  set enable_nets [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict incr enable_nets [[[$inst findITerm SE] getNet] getName]
    }
  }
  set scan_enable_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_nets] 0]]

  set total 0
  foreach {region prefixes columns rows clocks} $regions {
    set cells [unit_cells $prefixes]
    if {[llength $cells] == 0} {
      flow_fail "spares: no placed cell of $prefixes"
    }
    set index 0
    foreach point [spare_anchors $cells $columns $rows] {
      add_spare_group "spare_${region}_$index" $point $clocks $scan_enable_net
      incr index
    }
    puts "spares: $index groups in region $region over [llength $cells] cells"
    incr total $index
  }
  set_dont_touch $::spare_kept
  set_dont_touch [get_nets $::spare_tie_nets]
  puts "spares: $total groups, [llength $::spare_kept] gates and ties kept out of repair"
}

# Global placement spreads cells that carry no timing, so the spares are put
# back at their points before legalization, which then sets them around them
proc restore_spare_places {} {
  set block [ord::get_db_block]
  dict for {name point} $::spare_points {
    set inst [$block findInst $name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  puts "spares: [dict size $::spare_points] cells back at their points"
}
