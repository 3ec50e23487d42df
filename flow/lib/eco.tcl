# Edits on a routed block

# Master, place and nets of every instance, to find what an edit changed
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $snapshot
}

# Nets of instances that are new, gone, resized, moved or rewired
proc changed_nets {before after} {
  set nets [dict create]
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach net [lindex $state 3] {
        dict set nets $net 1
      }
      if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 3] {
          dict set nets $net 1
        }
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $state 3] {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Wires of the changed nets go, so that the router routes them anew from
# the updated guides
proc destroy_wires {net_names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Cells that the edit left alone are locked around legalization, so that
# only new and resized cells move. Returns the locked cells.
proc lock_unchanged {before after} {
  set locked {}
  set block [ord::get_db_block]
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      continue
    }
    set inst [$block findInst $name]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}
