# spare groups first, so that the grid check and the utilization count them
set here [file dirname [info script]]
source $here/spares.tcl
source $here/../rcu_bank/check_grid.tcl
source $here/../rcu_bank/utilization.tcl
