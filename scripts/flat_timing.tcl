# Flat timing of the abutted pair, every endpoint and the paths between the blocks

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "cannot read $path ($name)"
  }
  return $path
}

set platform_dir [setting PLATFORM_DIR]
set mode [setting MODE]
set corner [setting CORNER]
set report [setting REPORT]
set process [dict get {ss SS tt TT ff FF} $corner]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LEVEL=block times one block alone in the same way, from its own
# constraints, as the reference that the pair is compared with.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pair"}]
if {$level ni {pair block}} {
  fail "LEVEL is $level, expected pair or block"
}

# Kit cells and the SRAM view at this corner only. The kit's cells come
# first, because the first library sets the units (ps, fF).
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
                 SEQ_%s_%s_nldm_220123.lib} {
    set file $lib_dir/asap7sc7p5t_[format $group $vt $process]
    if {![file readable $file]} {
      fail "cannot read $file"
    }
    read_liberty $file
  }
}
read_liberty $lib_dir/[setting SRAM_MACRO].lib

# Parasitics, then the constraints, then the parasitics of the top again,
# whose port loads the constraints would otherwise leave out
set block_spef [input_file BLOCK_SPEF]
read_verilog [input_file BLOCK_NETLIST]
set ::clock_tree_built 1
if {$level eq "block"} {
  link_design [setting CELL]
  read_spef $block_spef
  read_sdc [input_file SDC]
  read_spef $block_spef
} else {
  # Both blocks from the block's routed netlist, linked under the pair's,
  # each with the block's parasitics under its instance path
  read_verilog [input_file PAIR_NETLIST]
  link_design [setting PAIR_CELL]
  set pair_spef [input_file PAIR_SPEF]
  foreach path [setting BLOCK_SPEF_PATHS] {
    if {[catch {read_spef -path $path $block_spef} message]} {
      fail "parasitics of $path: $message"
    }
  }
  read_spef $pair_spef
  read_sdc [input_file SDC]
  read_spef $pair_spef
}

# The layout tool's own timer settings, which make it time as sign-off does.
# The hook says so once it has the timer take a gate's inputs one at a time.
source [input_file TIMING_HOOK]
if {![info exists ::timer_inputs_one_at_a_time]} {
  fail "the timing hook leaves the timer taking a gate's inputs together, where sign-off takes them one at a time"
}

# Every driver with a load must have its parasitics, or a block file went
# to the wrong place or missed nets. Outputs that drive nothing (the spare
# sum or carry of some adders) have no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.\n(.*?)Found (\d+) partially} $annotation -> count listed partial]} {
  fail "no annotation count in the report"
}
set missing {}
foreach name [split [string trim $listed] \n] {
  set pin [get_pins [string trim $name]]
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend missing [string trim $name]
  }
}
puts "parasitics: $count drivers unannotated, [llength $missing] of them with loads, $partial in part"
if {[llength $missing] > 0 || $partial > 0} {
  fail "[llength $missing] drivers with loads and $partial in part have no parasitics, such as [lrange $missing 0 4]"
}

# Clock arrival at the blocks' registers, the mean of the early and the
# mean of the late arrivals, over the registers that the port budgets
# count from. Macros and clock gates are no sinks of the tree.
proc register_arrivals {clock} {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    fail "no register is clocked by $clock"
  }
  return [list [format %.1f [expr {$early / $count}]] [format %.1f [expr {$late / $count}]]]
}

set register_latency {}
foreach clock {clk axi_clk} {
  dict set register_latency $clock [register_arrivals $clock]
}

# LATENCY_OUT only records those arrivals for the pair's constraints
if {[info exists ::env(LATENCY_OUT)] && $::env(LATENCY_OUT) ne ""} {
  if {$level ne "pair"} {
    fail "LATENCY_OUT is for the pair"
  }
  set out [open $::env(LATENCY_OUT) w]
  puts $out "    $corner {$register_latency}"
  close $out
  puts "register latency at $corner: $register_latency"
  exit 0
}

# Five worst endpoints of one kind over the whole design. An input port's
# launch is the arrival at the reference register that its budget counts
# from, because that register's clock path shares no credit for
# reconvergence with the capturing one.
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc worst_endpoints {delay} {
  set edge [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path_end $path_ends {
    set start [$path_end startpoint]
    set launch "-"
    if {[get_property $start is_port]} {
      set outside [expr {[string match axi_* [get_full_name $start]] ? $::axi_outside : $::core_outside}]
      set at [lsearch $outside -reference_pin]
      if {$at >= 0} {
        set launch [format "%.1f ref" [get_property [lindex $outside $at+1] $edge]]
      }
    } elseif {[set clock_pin [clock_pin_of $start]] ne ""} {
      set launch [format %.1f [get_property $clock_pin $edge]]
    }
    set target [$path_end target_clk_path]
    set capture [expr {$target eq "NULL" ? "-" : [format %.1f [sta::time_sta_ui [$target arrival]]]}]
    lappend rows [list [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end check_crpr]] \
      $launch $capture [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 4]
}

set worst_setup [worst_endpoints max]
set worst_hold [worst_endpoints min]
set all_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set all_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Every endpoint with its worst path, and how many of them miss
proc endpoint_count {delay} {
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  set missed 0
  foreach path_end $path_ends {
    if {[$path_end slack] < 0} {
      incr missed
    }
  }
  return [list [llength $path_ends] $missed]
}

lassign [endpoint_count max] setup_endpoints setup_missed
lassign [endpoint_count min] hold_endpoints hold_missed

# A register without a clock or an endpoint without a check drops out of
# those counts unseen, so the timer's check of the constraints must find
# nothing.
with_output_to_variable unchecked {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set unchecked [string trim $unchecked]

# The same with reconvergence pessimism left in, for comparison only
sta::set_crpr_enabled 0
set no_crpr_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set no_crpr_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
sta::set_crpr_enabled 1

set out [open $report w]
puts $out "flat timing of $level, mode $mode, corner $corner"
if {$level eq "block"} {
  puts $out "block netlist [setting BLOCK_NETLIST], parasitics $block_spef"
} else {
  puts $out "block netlist [setting BLOCK_NETLIST], parasitics $block_spef under [setting BLOCK_SPEF_PATHS]"
  puts $out "pair netlist [setting PAIR_NETLIST], parasitics $pair_spef"
}
dict for {clock arrivals} $register_latency {
  lassign $arrivals early late
  puts $out [format "register latency of %s: early %.1f ps, late %.1f ps, mean %.1f ps" $clock $early $late [expr {($early + $late) / 2}]]
}
puts $out [format "whole design: setup worst slack %.1f ps, hold worst slack %.1f ps" $all_setup $all_hold]
puts $out [format "whole design without CRPR: setup worst slack %.1f ps, hold worst slack %.1f ps" $no_crpr_setup $no_crpr_hold]
puts $out [format "endpoints: setup %d, %d below zero; hold %d, %d below zero" \
  $setup_endpoints $setup_missed $hold_endpoints $hold_missed]
if {$unchecked ne ""} {
  puts $out "constraint check:\n$unchecked"
}
foreach {kind arrivals rows} [list setup "launch late, capture early" $worst_setup hold "launch early, capture late" $worst_hold] {
  puts $out "\nworst $kind endpoints (ps; clock arrivals with $arrivals)"
  puts $out [format "%8s %6s %9s %8s  %s" slack crpr launch capture "start -> end"]
  foreach row $rows {
    lassign $row slack crpr launch capture start end
    puts $out [format "%8.1f %6.1f %9s %8s  %s -> %s" $slack $crpr $launch $capture $start $end]
  }
}
puts $out "\nworst path of each clock, setup and hold\n"
close $out
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report

if {$level eq "block"} {
  puts [format "PASS flat timing of the block %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $all_setup $all_hold]
  exit 0
}

# The budgets of the pair's ports count from the register latency in the
# pair's own table, which must still hold for these blocks. A drift of
# 2 ps is let pass, far inside the 25 ps that a port register may stand
# from the mean.
set latency_table [input_file LATENCY_TABLE]
source $latency_table
if {![dict exists $::pair_register_latency $corner]} {
  fail "$latency_table has no latency at $corner"
}
foreach clock {clk axi_clk} {
  foreach side {early late} measured [dict get $register_latency $clock] stated [dict get $::pair_register_latency $corner $clock] {
    if {abs($measured - $stated) > 2.0} {
      fail [format "register latency of %s at %s is %.1f ps %s, the pair's constraints state %.1f ps" \
        $clock $corner $measured $side $stated]
    }
  }
}

# Pins where the blocks meet
set crossing [get_pins {u_south/chain_in_* u_south/pt_in[*]}]
set crossing_outputs [get_pins {u_north/chain_out_* u_north/pt_out[*]}]
if {[llength $crossing] != [llength $crossing_outputs] || [llength $crossing] == 0} {
  fail "[llength $crossing] pins between the blocks, against [llength $crossing_outputs] outputs of the north block"
}

# Worst slack over every endpoint that a crossing path reaches
proc crossing_slack {delay} {
  set path_ends [find_timing_paths -through $::crossing -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path_end $path_ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list [llength $path_ends] $worst]
}

lassign [crossing_slack max] setup_count setup_slack
lassign [crossing_slack min] hold_count hold_slack

set out [open $report a]
foreach kind {setup hold} count [list $setup_count $hold_count] slack [list $setup_slack $hold_slack] {
  set worst [expr {$count > 0 ? [format "%.1f ps" $slack] : "none"}]
  puts $out "\nbetween the blocks, $kind: $count endpoints, worst slack $worst"
}
puts $out ""
close $out
report_checks -through $crossing -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -through $crossing -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report

# Every endpoint of the pair is judged, and the paths between the blocks
# once more on their own. Each miss is told before the run fails.
set failures {}
if {$unchecked ne ""} {
  set lines [split $unchecked \n]
  set finding [string trimright [regsub {^Warning: } [lindex $lines 0] ""] .]
  lappend failures "the constraints leave paths untimed: $finding, such as [string trim [lindex $lines 1]]"
}
foreach kind {setup hold} slack [list $all_setup $all_hold] endpoints [list $setup_endpoints $hold_endpoints] \
    missed [list $setup_missed $hold_missed] rows [list $worst_setup $worst_hold] {
  if {$endpoints == 0} {
    lappend failures "no endpoint of the pair is timed for $kind"
  } elseif {$slack < 0} {
    lassign [lindex $rows 0] - - - - start end
    lappend failures [format "%s %s %s: worst slack %.1f ps over the whole pair, %d of %d endpoints below zero, worst %s -> %s" \
      $kind $mode $corner $slack $missed $endpoints $start $end]
  }
}
if {$setup_count == 0 || $hold_count == 0} {
  lappend failures "no timed path crosses between the blocks (setup $setup_count, hold $hold_count)"
}
if {$setup_count > 0 && $setup_slack < 0} {
  lappend failures [format "setup %s %s: worst slack %.1f ps between the blocks" $mode $corner $setup_slack]
}
if {$hold_count > 0 && $hold_slack < 0} {
  lappend failures [format "hold %s %s: worst slack %.1f ps between the blocks" $mode $corner $hold_slack]
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}

puts [format "PASS flat timing %s %s: whole pair setup %.1f ps over %d endpoints, hold %.1f ps over %d endpoints" \
  $mode $corner $all_setup $setup_endpoints $all_hold $hold_endpoints]
puts [format "PASS flat timing %s %s: between the blocks setup %.1f ps over %d endpoints, hold %.1f ps over %d endpoints" \
  $mode $corner $setup_slack $setup_count $hold_slack $hold_count]
