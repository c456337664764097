# Setup at the slow corner, hold at the fast one, and the tree, in REPORTS_DIR/STAGE_timing.rpt.
proc report_stage_timing {stage} {
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_design_area > $report

  set channel [open $report a]
  puts $channel "\nSETUP"
  close $channel
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 1 >> $report
  report_checks -scenes slow -path_delay max -fields {fanout capacitance slew} -format full_clock -digits 1 \
    >> $report

  set channel [open $report a]
  puts $channel "\nHOLD"
  close $channel
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 1 >> $report
  report_checks -scenes fast -path_delay min -format full_clock -digits 1 >> $report

  set channel [open $report a]
  puts $channel "\nCLOCK TREE"
  close $channel
  report_clock_latency -digits 1 >> $report
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

  puts [exec grep -E "^(worst slack|tns)" $report]
}
