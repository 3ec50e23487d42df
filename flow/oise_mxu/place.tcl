# Oise-MXU placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/lib/clock.tcl

read_slow_liberty
read_stage_db floorplan pins
read_flow_sdc
set_parasitics_model
set_repair_cells
set block [ord::get_db_block]
file mkdir $build_dir/place

# Chain and pass-through registers
# The register of each south port is found through the inverters,
# buffers and reset gate that synthesis put in front of the pin.
proc port_register {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      # A gate behind the pin (the reset gate on chain_out_valid): take the
      # input that a scan register drives.
      foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal] && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
            return [$source getInst]
          }
        }
      }
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set band_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pt_out* $name] && ![string match chain_out_* $name]} {
    continue
  }
  set register [port_register $name]
  if {$register eq ""} {
    flow_fail "no register behind $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend band_registers [list $register [expr {([$box xMin] + [$box xMax]) / 2}]]
}
puts "place: [llength $band_registers] chain and pass-through registers"

# These registers are placed by script in a band centred 40 um below the
# north edge (28 um in the compact outline, just above the weight SRAMs), each as close to its own pin's x as the rows allow, and fixed
# there. Wire on both sides of each register then covers most of its hold
# at the fast corner with the zero minimum port delay. The band has as many
# rows as keep the registers at 60% of its area, and they are dealt out to
# the rows in turn, so that neighbours in x stand in different rows.
set band_width 0
foreach item $band_registers {
  set band_width [expr {$band_width + [[[lindex $item 0] getMaster] getWidth]}]
}
set die [$block getDieArea]
set band_centre [expr {[$die yMax] - [dbu [flow_env BAND_DEPTH_UM]]}]
set first_x [lindex [lsort -integer -index 1 $band_registers] 0 1]
set last_x [lindex [lsort -integer -index 1 $band_registers] end 1]
set band_rows [expr {int(ceil(double($band_width) / (0.6 * ($last_x - $first_x))))}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $first_x && [$box xMax] >= $last_x} {
    lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $band_centre)}]]
  }
}
set rows [lrange [lsort -integer -index 1 $rows] 0 [expr {$band_rows - 1}]]
if {[llength $rows] < $band_rows} {
  flow_fail "only [llength $rows] full rows near the register band"
}
set rows [lsort -integer [lmap item $rows {[[lindex $item 0] getBBox] yMin}]]
set band_low [lindex $rows 0]
set band_high [expr {[lindex $rows end] + [dbu 0.27]}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] > $band_low && [$box yMin] < $band_high && [$box xMax] > $first_x && [$box xMin] < $last_x} {
    flow_fail "a placement blockage cuts the register band"
  }
}

# Fixed cells already in each band row, the taps
set occupied [dict create]
foreach y $rows {
  dict set occupied $y {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $occupied [$box yMin]]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set site_width [dbu 0.054]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  dict set row_start [[$row getBBox] yMin] [[$row getBBox] xMin]
}
set cursor [dict create]
foreach y $rows {
  dict set cursor $y 0
}
set index 0
foreach item [lsort -integer -index 1 $band_registers] {
  lassign $item inst pin_x
  set width [[$inst getMaster] getWidth]
  set y [lindex $rows [expr {$index % $band_rows}]]
  set origin [dict get $row_start $y]
  set x [expr {max($pin_x - $width / 2, [dict get $cursor $y])}]
  set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
  foreach span [lsort -integer -index 0 [dict get $occupied $y]] {
    lassign $span low high
    if {$x < $high && $x + $width > $low} {
      set x [expr {$origin + int(ceil(double($high - $origin) / $site_width)) * $site_width}]
    }
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set cursor $y [expr {$x + $width}]
  incr index
}
puts [format "place: register band of %d rows from y = %.2f to %.2f um" $band_rows [microns $band_low] [microns $band_high]]

# Signals route on M2 to M7, leaving M1 to the cell pins
set_routing_layers -signal M2-M7 -clock M2-M7

# Port buffers, in LVT to keep SLVT for the timing repair
set port_buffer BUFx2_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# An input that goes straight to one register (the band, act_data) has
# nothing but its buffer and wire against a hold check that counts from
# the early arrival at the reference register to the late arrival at its
# own, about 45 ps at FF. Its port buffer is made the largest delay cell,
# so hold repair only tops it up instead of stacking two or three small
# delay cells behind a plain buffer.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set delay_buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set delayed_inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [net_loads [$bterm getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {[[$buffer getMaster] getName] ne $port_buffer} {
    continue
  }
  set sinks [net_loads [[$buffer findITerm Y] getNet]]
  if {[llength $sinks] != 1} {
    continue
  }
  set sink [lindex $sinks 0]
  if {[[$sink getMTerm] getName] eq "D" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
    $buffer swapMaster $delay_buffer
    incr delayed_inputs
  }
}
puts "place: $delayed_inputs input port buffers are delay cells"

# Global placement
set density [flow_env PLACE_DENSITY]
global_placement -timing_driven -density $density

# Spare groups over each unit's region, placed where the unit's cells lie.
# Their flops are scan flops and join the chains below, so the block keeps
# full scan when a change brings one into use (Oise-MXU specification,
# section Spare cells).
add_spare_cells {
  act_path    {u_act_in u_act_buf u_quant} 2 2 {clk clk}
  mac_columns {gen_column}                 2 2 {clk clk}
  rescaler    {u_rescale u_recip}          2 1 {clk clk}
  result_port {u_result_out}               1 2 {clk clk}
  axi_slave   {u_axi_regs}                 1 2 {axi_clk axi_clk axi_clk clk}
  control     {u_ctrl}                     2 1 {clk clk}
}

# Scan chains, stitched by clock branch and location, then placement of
# the new buffers and electrical repair
scan_stitch 16 clk axi_clk $port_buffer $build_dir/place/chains.txt

# Scan port buffers stay at their pins, out of repair's reach. A chain
# starts and ends wherever its clock branch lies, so timing-driven placement
# pulled these buffers inward and replaced some with inverter pairs, which
# left scan_in[11] driving 25 fF of wire straight from its pin. The block's
# timing model lumps such a wire, and its arc then missed extraction by 11 ps.
# The same held for rst_n, whose delay cell went 94 um in towards its one
# register (release 1.2: its setup arc 4.75 ps off at TT).
set scan_port_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]] && ![string match {scan_out\[*} [$bterm getName]] &&
      [$bterm getName] ne "rst_n"} {
    continue
  }
  set cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $cells] != 1 || ![regexp {^(BUF|HB)} [[[lindex $cells 0] getMaster] getName]]} {
    flow_fail "[$bterm getName] has no single port buffer: [lmap cell $cells {list [$cell getName] [[$cell getMaster] getName]}]"
  }
  lappend scan_port_buffers [list [lindex $cells 0] $bterm]
}
set_dont_touch [lmap item $scan_port_buffers {[lindex $item 0] getName}]

# Stream outputs straight from their registers. act_ready, res_valid and
# res_data each come from a flop through no more than the inverter of its
# QN and the port buffer, and all of these stand at the pin, so that a
# parent sees clock-to-output and a short wire. In an abutted pair these
# outputs are timed from the launching register's own late clock.
proc stream_output_cells {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  flow_fail "$port_name is not driven straight from a register: [lmap cell $cells {[$cell getMaster] getName}]"
}

# Timing-driven placement may take buffers out, so the cells are found after it
global_placement -incremental -timing_driven -density $density
set stream_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "act_ready" || $name eq "res_valid" || [string match {res_data\[*} $name]} {
    lappend stream_outputs [list $bterm [stream_output_cells $name]]
  }
}
# In the long-token cell A0 and A1 cover the west edge, so act_ready's
# cells go to the first row east of A1 at the pin's height.
proc row_point_east {x y} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) >= [dbu 0.27] || [$box xMax] < $x} {
      continue
    }
    set start [expr {max($x, [$box xMin])}]
    if {$best eq "" || $start < [lindex $best 0]} {
      set best [list $start [$box yMin]]
    }
  }
  if {$best eq ""} {
    flow_fail "no row east of [microns $x], [microns $y] um"
  }
  return $best
}

foreach item $stream_outputs {
  lassign $item bterm cells
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set location [list [$pin_box xMin] [$pin_box yMin]]
  if {[flow_env OUTLINE] eq "long" && [$pin_box xMax] < [[$block getCoreArea] xMin]} {
    set location [row_point_east {*}$location]
  }
  foreach cell $cells {
    $cell setLocation {*}$location
  }
}
puts "place: [llength $stream_outputs] stream outputs with their registers at their pins"
foreach item $scan_port_buffers {
  lassign $item buffer bterm
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
}
puts "place: [llength $scan_port_buffers] scan port buffers at their pins"
restore_spare_places
if {[place_sram_gates $sram_master clk BUFx8_ASAP7_75t_L] != 7} {
  flow_fail "expected 7 SRAM clock gates"
}
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# Supplies of the new cells
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at SS with placement parasitics
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose}
if {[regexp -line {unconstrained|no clock|no input delay|no output delay} $setup_log]} {
  flow_fail "the constraints leave endpoints untimed"
}
tee -file $build_dir/place/timing.rpt {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $build_dir/place/timing.rpt -append {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -file $build_dir/place/summary.rpt {report_wns}
tee -file $build_dir/place/summary.rpt -append {report_tns}
tee -file $build_dir/place/summary.rpt -append {report_worst_slack -min}
tee -file $build_dir/place/summary.rpt -append {report_design_area}

# Cell count and threshold voltage share, taps left out
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set summary [open $build_dir/place/summary.rpt a]
puts $summary "cells $cells"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
close $summary

write_verilog $build_dir/place/place.v
write_stage place place
