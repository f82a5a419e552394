# global route, judged for overflow and timing before any detailed route
export PRE_GLOBAL_ROUTE_TCL  = $(RCU_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RCU_FLOW)/global_route.tcl
export RCU_ROUTER_SETTINGS   = $(RCU_ROOT)/tools/hooks/rcu_global_route.tcl
