set report $::env(REPORTS_DIR)/place_timing.rpt
estimate_parasitics -placement
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
source [file dirname [info script]]/utilization.tcl
