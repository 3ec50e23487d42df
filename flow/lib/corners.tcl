# Timing corners of the stages from the clock tree on

# SS (0.63 V, 100 C) is the setup corner and FF (0.77 V, 0 C) the hold
# corner. TT (0.7 V, 25 C) serves the clock report and the hand-off views.
set corner_process {ss SS tt TT ff FF}

proc kit_liberty_files {corner} {
  set process [dict get $::corner_process $corner]
  set files {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  return $files
}

# The kit's cells of every corner come first, because the first library
# read sets the units (ps, fF) and the SRAM view is in ns and pF. The SRAM
# has a single typical view, which stands in at every corner.
proc read_corner_liberty {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $corner [flow_require_file $file]
    }
  }
  foreach corner $corners {
    read_liberty -corner $corner [flow_require_file $::sram_lib]
  }
}

# Estimates after the tree. Clock nets are taken at M5 values, the layer
# that carries the tree's long wires, in place of the platform's clock
# average, which is close to M1.
proc set_tree_parasitics_model {} {
  source [flow_require_file $::platform_dir/setRC.tcl]
  set_wire_rc -clock -layer M5
}

# Extracted parasitics for the timer, by way of a SPEF file. The kit has one
# set of extraction rules, which serves every corner.
proc annotate_extracted {spef_file} {
  extract_parasitics -ext_model_file [flow_require_file $::platform_dir/rcx_patterns.rules]
  write_spef $spef_file
  read_spef $spef_file
}

# Settings of the layout tool's own, kept beside the tool's other files. A
# stage runs without the hook when the tool has none.
proc source_hook {name} {
  set hook [file normalize [file join $::flow_dir .. tools hooks $name.tcl]]
  if {[file readable $hook]} {
    uplevel #0 [list source $hook]
  }
}
