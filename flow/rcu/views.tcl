# Timing view of one corner, and the abstract with the slow one, each corner in a session of its
# own as for the bank. The top's own wires are the final layout's extracted ones, and the banks
# are timed by the views that RCU_BANK_VIEWS names.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name rcu_$corner $::env(VIEW_DIR)/rcu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rcu.lef
}
