# Oise-MXU pair timing of the final database, one corner and mode a session

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl

# The port budgets follow the clock latency of the blocks, which differs by
# corner, so each corner is timed in a session of its own.
set corner [flow_env CORNER]
set mode [flow_env MODE]
read_pair_corner_liberty [list $corner]
read_pair_stage_db final final
set ::clock_tree_built 1
read_signoff_sdc
read_spef [flow_require_file $build_dir/final/final.spef]

report_stage final ${mode}_$corner

# Untimed endpoints are counted here and judged by sign-off. The block
# views are written for the functional mode, so in shift they time no
# scan output.
tee -variable setup_log {check_setup -verbose}
set untimed 0
regexp {There are (\d+) unconstrained endpoints} $setup_log -> untimed
set summary [open $build_dir/final/${mode}_${corner}_summary.rpt a]
puts $summary "untimed_endpoints $untimed"
puts $summary [format "port_budget_shift_ps clk %.1f %.1f axi_clk %.1f %.1f" $::core_early $::core_late $::axi_early $::axi_late]
close $summary
