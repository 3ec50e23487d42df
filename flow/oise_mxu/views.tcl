# Oise-MXU hand-off views, one corner and mode a session

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/corners.tcl

# With several corners loaded, every timing model would take the slow
# corner's clock-to-output, so each corner is written in a session of its
# own. VIEW_KIND is model (Liberty, SPEF, and at SS the LEF and netlist)
# or sdc (the constraints of VIEW_MODE as resolved on this layout).
set corner [flow_env VIEW_CORNER]
set mode [flow_env VIEW_MODE]
set kind [flow_env VIEW_KIND]
set cell [flow_env CELL]
set views_dir $build_dir/views
file mkdir $views_dir

read_corner_liberty [list $corner]
read_stage_db final final
set ::clock_tree_built 1

# The timer's own settings for the views. The model must be timed as the
# sign-off timer times the extracted netlist, one gate input at a time.
source_hook views

# A timing model is written from constraints without set_driving_cell,
# which would count the driver of the clock port into every arc.
set sdc_file [flow_require_file [file dirname [flow_env SDC]]/oise_mxu_$mode.sdc]
if {$kind eq "model"} {
  set source_sdc [open $sdc_file]
  set model_sdc [open $views_dir/model_${mode}_$corner.sdc w]
  # scan_en stays free in the model, as in the flow, so that the views carry
  # the scan ports' arcs for the parent's shift mode; the parent's own case
  # analysis picks the mode.
  puts $model_sdc "set ::flow_scan_free 1"
  foreach line [split [read $source_sdc] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $model_sdc $line
    }
  }
  close $source_sdc
  close $model_sdc
  set sdc_file $views_dir/model_${mode}_$corner.sdc
}

if {$kind eq "sdc"} {
  set sdc_name [flow_env VIEW_SDC_NAME]
  annotate_extracted $views_dir/sdc_$sdc_name.spef
  file delete $views_dir/sdc_$sdc_name.spef
  read_sdc $sdc_file
  write_sdc -digits 3 $views_dir/$sdc_name.sdc
  exit
}

# The SPEF is read again after the constraints, whose loads it would
# otherwise miss
set spef $views_dir/${cell}_$corner.spef
extract_parasitics -ext_model_file [flow_require_file $platform_dir/rcx_patterns.rules]
write_spef $spef
read_spef $spef
read_sdc $sdc_file
read_spef $spef

write_timing_model -library_name ${cell}_$corner -cell_name $cell $views_dir/${cell}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$cell.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/$cell.v
}
