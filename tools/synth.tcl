# Synthesis of the block at the slow corner, run from the project root by the SYNTH command

set platform $env(PLATFORM_DIR)
set out_dir $env(BUILD_DIR)/synth
file mkdir $out_dir $out_dir/reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# Libraries
# The first library sets the units, and the SRAM view is in ns and pF, so it comes last.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $vt library at SS, found: $found"
        }
        read_liberty $found
    }
}
read_liberty $lib_dir/$env(SRAM_MACRO).lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$env(SRAM_MACRO).lef
flow_source $platform/setRC.tcl

# Barred cells
# Small cells that the platform bars to ease routing, and every flop without a scan twin among
# DFFHQNx1..3 -> SDFHx1..3, which the layout flow swaps in. Clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Registers
# Registers keep their names and polarity and are neither dropped nor merged for being constant
# or equal, because the sign-off RTL check pairs them one to one with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $env(RTL_TOP)]
foreach folder $env(RTL_INCLUDES) {
    lappend rtl_options -include $folder
}
if {[info exists env(COLUMNS)]} {
    lappend rtl_options -parameter COLUMNS=$env(COLUMNS)
}
read_rtl {*}$rtl_options {*}$env(RTL_FILES)

# Constraints
# The layout flow's view of the functional mode, with scan_en left free.
set ::flow_scan_free 1
set ::flow_layout 1
read_sdc -read_dir /opt/signoff $env(SDC)

# Instantiated clock gates stay, also where synthesis could prove one always open.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# Build against 5% of late derate beyond the SDC's, which leaves room for what placement and
# the clock tree lose, at high effort.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out_dir/stages

# Netlist and reports
write_netlist $out_dir/synth.v
write_register_record $out_dir/reports/registers.tsv
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cell_usage.txt
report_design_area > $out_dir/reports/area.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/reports/timing.txt
report_check_types > $out_dir/reports/electrical.txt

# Threshold voltage share
# The specification allows at most 28% of the cells in SLVT.
array set by_vt {L 0 SL 0 R 0 other 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        incr by_vt($vt)
    } else {
        incr by_vt(other)
    }
}
set standard_cells [expr {$by_vt(L) + $by_vt(SL) + $by_vt(R)}]
set fh [open $out_dir/reports/vt_share.txt w]
puts $fh "standard_cells $standard_cells"
puts $fh "lvt_cells $by_vt(L)"
puts $fh "slvt_cells $by_vt(SL)"
puts $fh "rvt_cells $by_vt(R)"
puts $fh "other_cells $by_vt(other)"
puts $fh [format "slvt_share_pct %.1f" [expr {$standard_cells ? 100.0 * $by_vt(SL) / $standard_cells : 0.0}]]
close $fh
