set here [file dirname [info script]]
source $here/check_grid.tcl
source $here/utilization.tcl
