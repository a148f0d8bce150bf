# Slack at both corners, written to $report

report_clock_skew -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_design_area >> $report
