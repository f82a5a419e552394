set here [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $here/clock_report.tcl
source $here/clock_balance.tcl
set_propagated_clock [all_clocks]

# the timer reads the extracted wires from SPEF, at each corner on its own
proc extract {} {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [clock_report::scenes] {
    read_spef -corner $scene $spef
  }
}

extract
set ::timing_report $::env(REPORTS_DIR)/5_4_eco_before.rpt
source $here/timing_report.tcl
clock_report::write $::env(REPORTS_DIR)/5_4_eco_clock_before.rpt

# clock branches trimmed on the extracted wires
global_route -start_incremental
set trimmed [clock_balance::trim]
global_route -end_incremental
if {$trimmed} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  set ::timing_report $::env(REPORTS_DIR)/5_4_eco_trimmed.rpt
  source $here/timing_report.tcl
}

set failing 0
foreach scene [clock_report::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack -$side -scene $scene] < 0} { set failing 1 }
  }
}

# Cells in place stay locked, so only new and resized cells move, and only the nets that the
# edits touch are routed again.
if {$failing} {
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
}

clock_report::write $::env(REPORTS_DIR)/5_4_eco_clock_tree.rpt
set ::timing_report $::env(REPORTS_DIR)/5_4_eco_after.rpt
source $here/timing_report.tcl
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
