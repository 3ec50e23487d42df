# Common setup of the pair's layout stages

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl

# Hardened block views
set block_master [flow_env CELL]
set block_lef [flow_env BLOCK_LEF]
set block_libs [dict create ss [flow_env BLOCK_LIB_SS] tt [flow_env BLOCK_LIB_TT] ff [flow_env BLOCK_LIB_FF]]

# Signals that cross from one block to the next: the block's chain and
# pass-through outputs (1,310, or 1,312 with the long-token cell's address)
proc crossing_count {} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $::block_master] getMTerms] {
    if {[string match chain_out_* [$mterm getName]] || [string match pt_out* [$mterm getName]]} {
      incr count
    }
  }
  return $count
}

proc read_pair_views {} {
  read_views
  read_lef -library [flow_require_file $::block_lef]
}

proc read_pair_stage_db {folder stage} {
  read_pair_views
  read_db [flow_require_file $::build_dir/$folder/$stage.odb]
}

proc read_pair_slow_liberty {} {
  read_slow_liberty
  read_liberty [flow_require_file [dict get $::block_libs ss]]
}

# The block views come after the kit's cells of the same corner, so that
# the units stay those of the kit.
proc read_pair_corner_liberty {corners} {
  read_corner_liberty $corners
  foreach corner $corners {
    read_liberty -corner $corner [flow_require_file [dict get $::block_libs $corner]]
  }
}

# The constraints as sign-off reads them, with scan_en held by case
# analysis. The pair has no register of its own, so it needs no repair on
# shift paths, and its timing is judged in this form.
proc read_signoff_sdc {} {
  set ::flow_scan_free 0
  read_sdc [flow_require_file [flow_env SDC]]
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::block_master} {
      lappend found $inst
    }
  }
  return $found
}

proc block_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::block_master} {
    flow_fail "no $::block_master instance named $name"
  }
  return $inst
}

# Pin box of an instance's terminal in the pair's coordinates, as
# {layer xMin yMin xMax yMax}. The blocks stand in R0, so the pin box is
# only shifted by the instance origin.
proc iterm_pin_box {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] origin_x origin_y
  set pins [[$iterm getMTerm] getMPins]
  if {[llength $pins] != 1} {
    flow_fail "[$inst getName]/[[$iterm getMTerm] getName] has [llength $pins] pins"
  }
  set box [lindex [[lindex $pins 0] getGeometry] 0]
  return [list [[$box getTechLayer] getName] \
    [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
    [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
}

# Nets between the two blocks, joined by abutment: one pin of each block
# and nothing else
proc abutted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] != 0 || [llength $iterms] != 2} {
      continue
    }
    set names [lsort [lmap iterm $iterms {[$iterm getInst] getName}]]
    set masters [lsort -unique [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]]
    if {$names eq {u_north u_south} && $masters eq $::block_master} {
      lappend found $net
    }
  }
  if {[llength $found] != [crossing_count]} {
    flow_fail "[llength $found] nets between the blocks, expected [crossing_count]"
  }
  return $found
}
