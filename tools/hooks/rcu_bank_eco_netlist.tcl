# laypnr's update_layout takes the patched netlist into the routed layout. It keeps the cells and
# wires that still serve, takes out dead gates and the fillers, places and sizes the new cells
# beside the locked ones and routes them globally; detailed routing follows in the flow.
update_layout -setup_margin $setup_margin -extract_args [list -ext_model_file $::env(RCX_RULES)] $::env(ECO_LAYOUT_NETLIST)
