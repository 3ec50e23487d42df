# Oise-MXU release 1.1: STATUS.DONE as a metal-only change on the routed base
#
# The new registers and gates of the patched RTL are made from spare cells of
# the base, which only change their connections. No cell is added, moved or
# removed, so the base layers stay as they are and only the touched nets are
# routed again.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/lib/metal_eco.tcl

read_corner_liberty {ss tt ff}
read_views
read_db [flow_require_file [flow_env BASE_DB]]
set ::clock_tree_built 1
read_flow_sdc
set_tree_parasitics_model
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Timing of the base, from its own extraction
annotate_extracted $build_dir/change/base.spef
report_stage change base

set ::eco_instances [plain_instances]
set ::eco_spares [spare_inventory]
set ::eco_used {}
set ::eco_touched [dict create]

# Signals of the base that the change reads. Each is found from a register
# or a port and the gate that synthesis put in front of it, and the stage
# stops if that gate is not the one the change was written for.
set w1c_gate [gate_behind [rtl_register u_axi_regs.w1c_req\[0\]] D AND3x*]
set w1c_gate_1 [gate_behind [rtl_register u_axi_regs.w1c_req\[1\]] D AND3x*]
foreach pin {B C} {
  if {[pin_net $w1c_gate $pin] ne [pin_net $w1c_gate_1 $pin]} {
    flow_fail "eco: the STATUS write enable of w1c_req\[0\] and \[1\] differs at pin $pin"
  }
}
set read_gate [gate_behind [rtl_register u_axi_regs.read_data\[1\]] D AO32x*]
set read_start [rtl_register u_axi_regs.read_start]
if {[[net_driver [pin_net $read_gate B1]] getInst] ne $read_start} {
  flow_fail "eco: read_data\[1\] does not hold on the inverted read_start"
}
set rdata_gate [[net_driver [output_port_net {axi_rdata[0]}]] getInst]
if {![string match NOR2x* [[$rdata_gate getMaster] getName]]} {
  flow_fail "eco: axi_rdata\[0\] does not leave a NOR2"
}

set signal(reset_axi) [pin_net $w1c_gate B]
set signal(status_write) [pin_net $w1c_gate C]
set signal(write_data_2_n) [pin_net [rtl_register u_axi_regs.write_data\[2\]] QN]
set signal(status_read) [pin_net $read_gate A1]
set signal(read_start) [pin_net $read_gate A2]
set signal(read_start_n) [pin_net $read_gate B1]
set signal(read_valid_n) [pin_net $rdata_gate B]
set signal(result_valid) [output_port_net res_valid]
set signal(result_ready) [input_port_net res_ready]
set signal(reset_engine_n) [pin_net [rtl_register u_ctrl.rst_engine_n] QN]

# The new cells, as name, spare kind and inputs. An input names a signal
# above or another new cell, whose output it takes (QN for a flop, so the
# flops' values are inverted where they are read).
# The AXI side holds w1c_req[2], done_copy and read_done on axi_clk.
set axi_cells {
  w1c_req_2      flop_axi_clk {D w1c_req_2_d}
  w1c_enable_n   nand2 {A reset_axi B status_write}
  w1c_req_2_d    nor2  {A write_data_2_n B w1c_enable_n}
  w1c_req_2_hold delay {A w1c_req_2}
  w1c_req_2_late buf   {A w1c_req_2_hold}
  w1c_req_2_out  and2  {A w1c_req_2_late B w1c_req_2_late}
  done_copy      flop_axi_clk {D done_copy_d}
  done_copy_q    inv   {A done_copy}
  done_select    and2  {A status_read B done_copy_q}
  read_done      flop_axi_clk {D read_done_d}
  read_done_q    inv   {A read_done}
  read_done_d    ao22  {A1 done_select A2 read_start B1 read_start_n B2 read_done_q}
  read_data_2    nor2  {A read_done B read_valid_n}
}
# The core side holds w1c_seen[2] and status_done on clk: status_done is set
# by a transfer on the result port, kept until the first core cycle of a
# clear, and cleared by the engine's reset.
set core_cells {
  w1c_seen_2     flop_clk {D w1c_seen_2_d}
  w1c_req_2_q    inv   {A w1c_req_2_out}
  w1c_seen_2_hold delay {A w1c_req_2_q}
  w1c_seen_2_d   buf   {A w1c_seen_2_hold}
  w1c_pulse_n    nand2 {A w1c_req_2_q B w1c_seen_2}
  status_done    flop_clk {D status_done_d}
  status_done_q  inv   {A status_done}
  result_take    and2  {A result_valid B result_ready}
  done_keep_n    aoi21 {A1 status_done_q A2 w1c_pulse_n B result_take_late}
  status_done_d  nor2  {A done_keep_n B reset_engine_n}
}
# Hold. The groups of the two sides stand about 20 um apart, and the 40 ps
# of hold uncertainty between the clocks is more than a few gates and that
# wire give. At FF w1c_req[2] missed status_done by 7.5 ps and w1c_seen[2]
# by 6.0 ps through the inverter, delay cell and buffer of the core side,
# and status_done missed done_copy by 2.1 ps through one inverter. The AXI
# side's delay cell and buffer now lead w1c_req[2] out, and its spare AND,
# with both inputs on one net, follows as a second buffer, since the two
# alone left 6.3 ps. done_copy takes the delay cell of the next group. The
# transfer on the result port, whose input has no minimum delay, missed by
# 2.8 ps through three gates, and takes a delay cell and a buffer of the
# group next to the core side.
set copy_hold_cells {
  done_copy_d    delay {A status_done_q}
}
set take_hold_cells {
  result_take_hold delay {A result_take}
  result_take_late buf   {A result_take_hold}
}

# Spares for each side from the group nearest to the signals it reads. The
# core side is taken next to the result port, so that res_ready, which has
# the port's tight budget and a timing model to match, meets a short wire;
# the reset comes from further away.
proc signals_centre {cells {only {}}} {
  set xs {}
  set ys {}
  foreach {name kind inputs} $cells {
    foreach {pin source} $inputs {
      if {[info exists ::signal($source)] && ($only eq {} || $source in $only)} {
        set driver [net_driver $::signal($source)]
        if {$driver ne ""} {
          lassign [iterm_point $driver] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set spare [dict create]
set side_point [dict create]
foreach {cells anchors} [list $axi_cells {} $core_cells {result_valid result_ready} \
                               $copy_hold_cells {near done_copy} $take_hold_cells {near status_done}] {
  if {[lindex $anchors 0] eq "near"} {
    set point [dict get $side_point [lindex $anchors 1]]
  } else {
    set point [signals_centre $cells $anchors]
  }
  set taken [take_spares [lmap {name kind inputs} $cells {list $name $kind}] $point]
  set spare [dict merge $spare $taken]
  foreach {name kind inputs} $cells {
    dict set side_point $name [group_centre [lmap inst [dict values $taken] {list {} $inst}]]
  }
}

# Rewiring, from here on inside incremental global routing
global_route -start_incremental

set output [dict create]
dict for {name inst} $spare {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set output $name [pin_net $inst QN]
  } else {
    set net [odb::dbNet_create $block "eco_$name"]
    eco_connect $inst Y $net
    dict set output $name $net
  }
}
foreach {name kind inputs} [concat $axi_cells $core_cells $copy_hold_cells $take_hold_cells] {
  set inst [dict get $spare $name]
  foreach {pin source} $inputs {
    if {[dict exists $output $source]} {
      eco_connect $inst $pin [dict get $output $source]
    } else {
      # A signal with copies behind buffers is taken where it passes nearest
      eco_connect $inst $pin [nearest_copy $signal($source) [dict get $side_point $name]]
    }
  }
  puts "eco: $name on [$inst getName] ([[$inst getMaster] getName])"
}

# axi_rdata[2] leaves its tie for read_data_2, through the same port buffers
set net [[$block findBTerm {axi_rdata[2]}] getNet]
while {1} {
  set driver [net_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    flow_fail "eco: axi_rdata\[2\] is not a buffered tie"
  }
  set input [pin_net [$driver getInst] A]
  set source [net_driver $input]
  if {$source ne "" && [string match TIELO* [[[$source getInst] getMaster] getName]]} {
    eco_connect [$driver getInst] A [dict get $output read_data_2]
    break
  }
  set net $input
}

# New routes for the touched nets only
set touched [dict keys $::eco_touched]
puts "eco: [llength $touched] nets touched, [destroy_wires $touched] wires removed"
global_route -end_incremental
detailed_route -output_drc $build_dir/change/change_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
check_supply_pins

# The final database, DEF and netlist, then extraction and reports as the
# base's final stage writes them
write_stage final final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final/final.v

annotate_extracted $build_dir/final/final.spef
report_stage change change
report_stage final final
report_clock_window {clk axi_clk} {ss tt ff}
write_clock_latencies $build_dir/final/clock_latency.tsv {clk axi_clk} {ss tt ff}

# Paths into the new registers and the changed port, at each corner
set paths_report $build_dir/change/new_paths.rpt
file delete $paths_report
set endpoints [get_pins [lmap name {w1c_req_2 done_copy read_done w1c_seen_2 status_done} {format %s/D [[dict get $spare $name] getName]}]]
set data_2 [get_ports {axi_rdata\[2\]}]
foreach corner {ss tt ff} {
  foreach delay {max min} {
    tee -file $paths_report -append [list report_checks -corner $corner -path_delay $delay -to $endpoints -group_path_count 5 -digits 1]
  }
  tee -file $paths_report -append [list report_checks -corner $corner -path_delay max -to $data_2 -digits 1]
  tee -file $paths_report -append [list report_checks -corner $corner -path_delay min -to $data_2 -digits 1]
}

set summary [open $build_dir/change/change_summary.rpt a]
puts $summary "spares_used [dict size $spare]"
puts $summary "nets_touched [llength $touched]"
puts $summary "router_violations $violations"
close $summary
set listing [open $build_dir/change/touched_nets.txt w]
puts $listing [join [lsort $touched] \n]
close $listing
