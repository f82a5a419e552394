# global route, with repair on its parasitics
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/post_grt.tcl

# The fakeregfile has no layout, so the GDS merge must accept an empty cell for it.
export GDS_ALLOW_EMPTY = fake.*
