# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before repair. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(BANK_SDC)
repair_timing_helper
detailed_placement
