# Common setup of the layout stages

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  flow_fail "environment variable $name is not set"
}

proc flow_fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc flow_require_file {path} {
  if {![file readable $path]} {
    flow_fail "cannot read $path"
  }
  return $path
}

set build_dir [flow_env BUILD_DIR]
set platform_dir [flow_env PLATFORM_DIR]
set_thread_count [flow_env THREADS 4]

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master [flow_env SRAM_MACRO]
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib

proc read_views {} {
  read_lef -tech [flow_require_file $::tech_lef]
  foreach lef $::cell_lefs {
    read_lef -library [flow_require_file $lef]
  }
  read_lef -library [flow_require_file $::sram_lef]
}

# Setup corner (SS, 0.63 V, 100 C)
proc read_slow_liberty {} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz \
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz \
                   SEQ_%s_SS_nldm_220123.lib} {
      read_liberty [flow_require_file $lib_dir/asap7sc7p5t_[format $group $vt]]
    }
  }
  read_liberty [flow_require_file $::sram_lib]
}

# Repair picks LVT and SLVT cells only. The fractional-drive cells and the
# DFFHQx4 flop, which has no scan twin, stay out, and so do clock gates and
# scan flops, which only the netlist and the scan script place.
proc set_repair_cells {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* ICG* SDF*}]
}

# The flow's constraints leave scan_en free, so that shift paths get hold
# repair too. A reference that matches nothing stops the stage.
proc read_flow_sdc {} {
  set ::flow_scan_free 1
  set ::flow_layout 1
  set sdc_file [flow_require_file [flow_env SDC]]
  tee -variable sdc_log [list read_sdc $sdc_file]
  set unmatched [regexp -all -line {not found|matches nothing|no match} $sdc_log]
  if {$unmatched > 0} {
    flow_fail "$unmatched references in $sdc_file match nothing"
  }
}

proc set_parasitics_model {} {
  source [flow_require_file $::platform_dir/setRC.tcl]
}

# Each stage leaves a database for the next and a DEF for the open tools.
# The power grid and the pins are part of the floorplan and share its folder.
proc read_stage_db {folder stage} {
  read_views
  read_db [flow_require_file $::build_dir/$folder/$stage.odb]
}

proc write_stage {folder stage} {
  file mkdir $::build_dir/$folder
  write_db $::build_dir/$folder/$stage.odb
  write_def $::build_dir/$folder/$stage.def
}

# Geometry, in microns
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance names without the wrapper level of the long-token cell (u_core)
proc core_name {name} {
  regsub {^u_core\.} $name {} name
  return $name
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return $found
}

# The SRAM wrapper instance (u_sram_a0, u_sram_b1h0 and so on) names each
# macro, whatever separator synthesis put into the flattened name.
proc sram_by_role {role} {
  set matches {}
  foreach inst [sram_instances] {
    if {[regexp "(^|\[./\])u_sram_${role}\[./\]u_macro\$" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    flow_fail "expected one $::sram_master for u_sram_$role, found [llength $matches]"
  }
  return [lindex $matches 0]
}

# Every supply pin of every instance must sit on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins are not on a supply net"
  }
}
