# Hold delay cells of a routed block, counted by the endpoints they serve

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/corners.tcl

set stage_folder [flow_env DELAY_CELLS_FOLDER final]
set stage_name [flow_env DELAY_CELLS_STAGE final]
set report_file [flow_env DELAY_CELLS_REPORT $build_dir/$stage_folder/delay_cells.txt]
set cell_file [file rootname $report_file].tsv

read_corner_liberty {ss ff}
read_stage_db $stage_folder $stage_name
set ::clock_tree_built 1
read_flow_sdc
read_spef [flow_require_file $build_dir/$stage_folder/$stage_name.spef]
set block [ord::get_db_block]

# Classes in the order in which a cell that serves several is counted
set class_order {scan sram crossing band port functional}
set class_titles {
  scan       "scan shift (SI pins)"
  sram       "SRAM input pins"
  crossing   "crossings between clk and axi_clk"
  band       "chain and pass-through band"
  port       "other port paths"
  functional "register to register"
}

# Delay cells are the kit's HB cells, whether hold repair inserted them or
# resized a port buffer into one, and any other buffer that hold repair
# inserted (named holdN). Spare delay cells are the spares' own count.
set delay_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match HB* $master] || [regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend delay_cells $inst
  }
}
if {[llength $delay_cells] == 0} {
  flow_fail "no delay cells found in $stage_folder/$stage_name"
}

# Registers by clock, and the band of chain and pass-through registers
set clock_of [dict create]
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set clock_of [get_full_name $cell] $clock
  }
}
proc is_band_register {name} {
  return [regexp {^u_(chain|passthru)[./]} $name]
}
proc is_band_port {name} {
  return [regexp {^(chain_(in|out)_|pt_(in|out)\[)} $name]
}

# A port buffer drives from an input port or into an output port. Where
# repair resized one into a delay cell it is counted, and shown apart.
proc is_port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    set signal [expr {$direction eq "out" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
    if {$signal && [$iterm getNet] ne "NULL"} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# Class of one endpoint, given the startpoints behind the delay cell
proc endpoint_class {endpoint start_ports start_clocks} {
  set name [get_full_name $endpoint]
  if {[get_property $endpoint is_port]} {
    if {[string match scan_out* $name]} {
      return scan
    }
    if {[is_band_port $name]} {
      return band
    }
    return port
  }
  set inst [get_property $endpoint instance]
  set inst_name [get_full_name $inst]
  set pin_name [get_property [get_property $endpoint liberty_port] name]
  set master [get_property [get_property $inst liberty_cell] name]
  if {[string match SDFH* $master] && $pin_name eq "SI"} {
    return scan
  }
  if {$master eq $::sram_master} {
    return sram
  }
  if {[dict exists $::clock_of $inst_name]} {
    set end_clock [dict get $::clock_of $inst_name]
    foreach clock $start_clocks {
      if {$clock ne $end_clock} {
        return crossing
      }
    }
  }
  if {[is_band_register $inst_name]} {
    return band
  }
  foreach port $start_ports {
    if {[is_band_port $port]} {
      return band
    }
  }
  if {[llength $start_ports] > 0} {
    return port
  }
  return functional
}

# Worst hold slack through a pin at one corner, empty where no path passes
proc slack_through {pin corner} {
  set paths [find_timing_paths -through $pin -path_delay min -scenes $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Every delay cell, followed forward to its endpoints and back to its
# startpoints
set counts [dict create]
set buffer_counts [dict create]
set areas [dict create]
set worst [dict create]
foreach class [concat $class_order unreached] {
  dict set counts $class 0
  dict set buffer_counts $class 0
  dict set areas $class 0.0
  dict set worst $class {ss "" ff ""}
}
set per_cell [open $cell_file w]
puts $per_cell "cell\tmaster\tclass\tport_buffer\tendpoints\tfirst_endpoint\tstartpoint\tslack_ss_ps\tslack_ff_ps"
foreach inst $delay_cells {
  set name [$inst getName]
  set master [$inst getMaster]
  set output [pin_of $inst out]
  set input [pin_of $inst in]
  if {$output eq "" || $input eq ""} {
    flow_fail "delay cell $name has an open input or output"
  }

  set start_ports {}
  set start_clocks {}
  set first_start ""
  foreach start [get_fanin -to $input -startpoints_only] {
    if {$first_start eq ""} {
      set first_start [get_full_name $start]
    }
    if {[get_property $start is_port]} {
      lappend start_ports [get_full_name $start]
    } else {
      set start_inst [get_full_name [get_property $start instance]]
      if {[dict exists $clock_of $start_inst]} {
        lappend start_clocks [dict get $clock_of $start_inst]
      }
    }
  }

  set endpoints [get_fanout -from $output -endpoints_only]
  set found {}
  foreach endpoint $endpoints {
    lappend found [endpoint_class $endpoint $start_ports [lsort -unique $start_clocks]]
  }
  set class unreached
  foreach candidate $class_order {
    if {$candidate in $found} {
      set class $candidate
      break
    }
  }

  set slacks [dict create]
  foreach corner {ss ff} {
    set slack [slack_through $output $corner]
    dict set slacks $corner $slack
    set previous [dict get $worst $class $corner]
    if {$slack ne "" && ($previous eq "" || $slack < $previous)} {
      dict set worst $class $corner $slack
    }
  }

  dict incr counts $class
  set port_buffer [is_port_buffer $inst]
  if {$port_buffer} {
    dict incr buffer_counts $class
  }
  dict set areas $class [expr {[dict get $areas $class] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set first_end [expr {[llength $endpoints] > 0 ? [get_full_name [lindex $endpoints 0]] : "-"}]
  puts $per_cell [format "%s\t%s\t%s\t%d\t%d\t%s\t%s\t%s\t%s" $name [$master getName] $class $port_buffer [llength $endpoints] \
    $first_end [expr {$first_start eq "" ? "-" : $first_start}] \
    [expr {[dict get $slacks ss] eq "" ? "-" : [format %.1f [dict get $slacks ss]]}] \
    [expr {[dict get $slacks ff] eq "" ? "-" : [format %.1f [dict get $slacks ff]]}]]
}
close $per_cell

# Table
proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
set out [open $report_file w]
puts $out "# delay cells of $stage_folder/$stage_name by the endpoints they serve, counted once in the order"
puts $out "# [join $class_order {, }]; port_buffers are port buffers among the cells, slack is the worst"
puts $out "# hold slack through a cell of the class, in ps"
puts $out [format "%-36s %7s %12s %9s %9s %9s" class cells port_buffers area_um2 slack_ss slack_ff]
set total 0
set total_buffers 0
set total_area 0.0
foreach class [concat $class_order unreached] {
  set title [expr {[dict exists $class_titles $class] ? [dict get $class_titles $class] : "no endpoint reached"}]
  puts $out [format "%-36s %7d %12d %9.2f %9s %9s" $title [dict get $counts $class] [dict get $buffer_counts $class] \
    [dict get $areas $class] \
    [slack_text [dict get $worst $class ss]] [slack_text [dict get $worst $class ff]]]
  incr total [dict get $counts $class]
  incr total_buffers [dict get $buffer_counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts $out [format "%-36s %7d %12d %9.2f" total $total $total_buffers $total_area]

# Cells without taps and fillers, area with taps, as the table of runs counts them
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}

# The block's own figures, each corner timed alone
puts $out ""
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "setup_ws_ss_ps %.2f" [worst_slack -max -scene ss]]
puts $out [format "hold_ws_ss_ps %.2f" [worst_slack -min -scene ss]]
puts $out [format "hold_ws_ff_ps %.2f" [worst_slack -min -scene ff]]
close $out

puts [read [open $report_file]]
if {[dict get $counts unreached] > 0} {
  flow_fail "[dict get $counts unreached] delay cells reach no endpoint, see $cell_file"
}
