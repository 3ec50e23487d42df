# Oise-MXU clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/report.tcl

read_corner_liberty {ss ff}
read_stage_db place place
read_flow_sdc
set_tree_parasitics_model
set_repair_cells
file mkdir $build_dir/cts

# SRAM clock gates stay off the tree while it is built. Left on, the builder
# gives the macros a tree of their own, far from the registers' latency.
set detached [detach_sram_gates $sram_master clk]
if {[llength $detached] != 7} {
  flow_fail "expected 7 SRAM clock gates, found [llength $detached]"
}
foreach item $detached {
  if {[lindex $item 2] ne "clk"} {
    flow_fail "[[lindex $item 0] getName] is clocked by [lindex $item 2], not clk"
  }
}

# Register trees
# Leaves and branches of BUFx4 and BUFx8 only. With BUFx12f and BUFx16f as
# well, the tree drew 0.22 mW more on the workload, most of it in the large
# buffers' own internal power, for a skew that the window does not need.
set cts_tool_options {}
source_hook cts
estimate_parasitics -placement
clock_tree_synthesis {*}$cts_tool_options \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
estimate_parasitics -placement
report_clock_window {clk axi_clk} {ss ff}

# SRAM clock pins hang on the register tree about 40 ps ahead of the
# registers. That covers most of the macros' hold on their inputs, and
# the read paths have the slack. Each hangs by its clock gate, and the
# arrival is timed at the macro's pin behind the gate.
set sram_advance 40.0
set tree_mean [mean_of [dict values [register_latencies clk ss]]]
set tree_nets [ungated_tree_nets clk]
foreach item $detached {
  lassign $item gate macro_iterm
  hang_clock_pin $gate CLK $tree_nets clk [expr {$tree_mean - $sram_advance}] ss \
    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} $macro_iterm
}

# The tree alone lands near the bottom of the 250 to 350 ps window, so a
# few buffers behind the clk pin bring its mean to 300 ps at SS. They delay
# the SRAMs alike.
set target_latency 300.0
set clk_mean [delay_clock_root clk clk $target_latency ss BUFx12f_ASAP7_75t_L]

# The axi_clk tree is short, so it is delayed to the core tree's mean and
# the crossing paths see little skew.
delay_clock_root axi_clk axi_clk $clk_mean ss BUFx4_ASAP7_75t_L

# Port budgets from here on count from the tree's mean arrival
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_clock_window {clk axi_clk} {ss ff}

# SRAM clock arrivals, at each gate and at the macro behind it
foreach corner {ss ff} {
  set register_mean [mean_of [dict values [register_latencies clk $corner]]]
  foreach item $detached {
    lassign $item gate macro_iterm
    set gate_arrival [pin_latency [sta_pin [$gate findITerm CLK]] clk $corner]
    set macro_arrival [pin_latency [sta_pin $macro_iterm] clk $corner]
    puts [format "sram clock %s: %s gate %.1f ps, macro %.1f ps, %.1f ps ahead of the registers' mean %.1f ps" \
      $corner [[$macro_iterm getInst] getName] $gate_arrival $macro_arrival [expr {$register_mean - $macro_arrival}] $register_mean]
  }
}

# Timing repair, setup at SS and hold at both corners. Hold repair may use
# the kit's delay cells (HB1xp67 to HB4xp67), which the repair list bars
# with the other fractional cells. The input ports need them most, since
# their zero minimum delay counts from the early arrival at a reference
# register and the capture register is timed late. The 10 ps hold
# uncertainty of the constraints is the margin, so repair aims at zero
# slack here, and only the ECO adds a little for the wires that the
# router draws again.
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 0
set_repair_cells
detailed_placement
check_placement -verbose

# Supplies of the new cells
global_connect
check_supply_pins

# Reports
estimate_parasitics -placement
report_clock_window {clk axi_clk} {ss ff}
write_clock_latencies $build_dir/cts/clock_latency.tsv {clk axi_clk} {ss ff}
tee -file $build_dir/cts/clock.rpt {report_cts}
tee -file $build_dir/cts/clock.rpt -append {report_clock_skew}
report_stage cts cts

write_stage cts cts
