source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/../rcu/check_grid.tcl
