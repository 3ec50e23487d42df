# Synthesis of the abutted pair, run from the project root by the PAIR_SYNTH command

set platform $env(PLATFORM_DIR)
set out_dir $env(PAIR_BUILD_DIR)/synth
file mkdir $out_dir $out_dir/reports
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# Libraries
set lib_dir $platform/lib/NLDM
foreach group {INVBUF SIMPLE} {
    set found [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
        error "expected one $group LVT library at SS, found: $found"
    }
    read_liberty $found
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Design
# The block is a hardened macro here, so its RTL is read for its ports alone.
read_rtl -top $env(PAIR_CELL) -blackbox $env(CELL) {*}$env(PAIR_RTL)

# Constraints
set ::flow_scan_free 1
read_sdc -read_dir /opt/signoff $env(PAIR_SDC)

# Port buffers are placed by the layout flow in the ring around the blocks.
set_layout_estimate -no_port_buffers
synthesize

# Netlist and reports
write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/reports/cell_usage.txt
report_design_area > $out_dir/reports/area.txt
