# Timing view of one corner, and the abstract with the slow one. Each corner is written in a
# session of its own, because with several corners loaded every view gets the slow delays.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name rcu_bank_$corner $::env(VIEW_DIR)/rcu_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rcu_bank.lef
}
