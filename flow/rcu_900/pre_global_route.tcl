set here [file dirname [info script]]/../rcu
source $::env(RCU_ROUTER_SETTINGS)
source $here/clock_report.tcl
source $here/clock_balance.tcl

# A BUFx4 stage moves the SRAM lead by about 32 ps at the slow corner and 16 at the fast one, and
# the pad count goes to the nearest aim. At an aim of 150 ps the spare cells' placement left one
# stage and 134.7 ps, under the 140 ps least lead, so the aim stands half a stage above it.
set clock_balance::lead_aim {slow 160.0 fast 80.0}

# The register tree comes out later on global routes than on the placement, while the hand-built
# branches hardly move. They are balanced again on a first global route, before any hold repair,
# and the port budgets then follow the tree as routed.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc reroute {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
clock_balance::run reroute
global_route -end_incremental -allow_congestion
clock_balance::keep
global_connect
detailed_placement

set ::clock_tree_built 1
source $::env(RCU_FLOW_SDC)
global_route -allow_congestion
estimate_parasitics -global_routing
clock_report::write $::env(REPORTS_DIR)/5_1_clock_tree_balanced.rpt
