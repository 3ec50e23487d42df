# Stage reports

# Worst paths, slack, area, cell count and the SLVT share, taps and fill
# left out of the counts
proc report_stage {folder stage} {
  set dir $::build_dir/$folder
  file mkdir $dir
  tee -file $dir/${stage}_timing.rpt {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
  tee -file $dir/${stage}_timing.rpt -append {report_checks -path_delay min -group_path_count 5 -digits 1}
  tee -file $dir/${stage}_summary.rpt {report_wns}
  tee -file $dir/${stage}_summary.rpt -append {report_tns}
  tee -file $dir/${stage}_summary.rpt -append {report_worst_slack -max}
  tee -file $dir/${stage}_summary.rpt -append {report_worst_slack -min}
  tee -file $dir/${stage}_summary.rpt -append {report_design_area}

  set cells 0
  set slvt_cells 0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[string match HB* [$master getName]]} {
      incr hold_cells
    }
  }
  set summary [open $dir/${stage}_summary.rpt a]
  puts $summary "cells $cells"
  puts $summary "delay_cells $hold_cells"
  puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
  close $summary
}
