set here [file dirname [info script]]
source $here/clock_report.tcl
clock_report::write $::env(REPORTS_DIR)/5_1_clock_tree.rpt
set ::timing_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
source $here/timing_report.tcl
