# laypnr's repair of a routed layout: each round is routed and extracted again, and a round that
# loses is taken back. Every net is priced exactly (-exact), as in the flow's own extraction,
# where the command would price most of them quickly.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] -route_args $route_args

# last markers of the router
set markers [finish_route]
if {$markers} { utl::error FLW 996 "$markers router markers left after the ECO." }
