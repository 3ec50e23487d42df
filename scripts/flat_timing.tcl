# Flat timing of the abutted pair: chain and pass-through paths from u_north into u_south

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
read_liberty $lib_dir/fakeram7_64x256.lib

# Both blocks from the block's routed netlist, linked under the pair's
read_verilog [input_file BLOCK_NETLIST]
read_verilog [input_file PAIR_NETLIST]
link_design mxu_pair

# Parasitics: each block's under its instance path, then the pair's own.
# The pair's file is read again after the constraints, whose port loads it
# would otherwise miss.
set block_spef [input_file BLOCK_SPEF]
set pair_spef [input_file PAIR_SPEF]
foreach path [setting BLOCK_SPEF_PATHS] {
  if {[catch {read_spef -path $path $block_spef} message]} {
    fail "parasitics of $path: $message"
  }
}
read_spef $pair_spef
set ::clock_tree_built 1
read_sdc [input_file SDC]
read_spef $pair_spef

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

# Pins where the blocks meet
set crossing [get_pins {u_south/chain_in_* u_south/pt_in[*]}]
if {[llength $crossing] != 1310} {
  fail "[llength $crossing] pins between the blocks, expected 1310"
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

# The whole pair, for reference only: paths inside a block are the block's
# own sign-off
set all_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set all_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

set out [open $report w]
puts $out "flat timing of mxu_pair, mode $mode, corner $corner"
puts $out "block netlist [setting BLOCK_NETLIST], parasitics $block_spef under [setting BLOCK_SPEF_PATHS]"
puts $out "pair netlist [setting PAIR_NETLIST], parasitics $pair_spef"
puts $out [format "setup: %d endpoints, worst slack %.1f ps" $setup_count $setup_slack]
puts $out [format "hold: %d endpoints, worst slack %.1f ps" $hold_count $hold_slack]
puts $out [format "whole pair: setup worst slack %.1f ps, hold worst slack %.1f ps" $all_setup $all_hold]
close $out
report_checks -through $crossing -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -through $crossing -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report

if {$setup_count == 0 || $hold_count == 0} {
  fail "no timed path crosses between the blocks (setup $setup_count, hold $hold_count)"
}
if {$setup_slack < 0} {
  fail [format "setup %s %s: worst slack %.1f ps between the blocks" $mode $corner $setup_slack]
}
if {$hold_slack < 0} {
  fail [format "hold %s %s: worst slack %.1f ps between the blocks" $mode $corner $hold_slack]
}
puts [format "PASS flat timing %s %s: setup %.1f ps over %d endpoints, hold %.1f ps over %d endpoints" \
  $mode $corner $setup_slack $setup_count $hold_slack $hold_count]
