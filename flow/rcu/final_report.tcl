# The stock report reads the extracted parasitics once for all corners, which leaves fast-corner
# hold a few picoseconds off sign-off. Each corner reads them again on its own here.
set here [file dirname [info script]]
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $spef
  }
}
source $here/clock_report.tcl
clock_report::write $::env(REPORTS_DIR)/6_clock_tree.rpt
set ::timing_report $::env(REPORTS_DIR)/6_final_timing.rpt
source $here/timing_report.tcl
