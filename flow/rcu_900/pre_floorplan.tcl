set_dont_use $::env(DONT_USE_CELLS)
source [file dirname [info script]]/../rcu/outline.tcl
