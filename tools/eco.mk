# The functional ECO takes its netlist into the layout, and repairs the layout, by laypnr's own
# commands, in these hooks of the ECO script.
ECO_TOOL_HOOKS := tools/hooks/rcu_bank_eco_netlist.tcl tools/hooks/rcu_bank_eco_repair.tcl
ECO_TOOL_ARGS = ECO_NETLIST_HOOK=$(abspath tools/hooks/rcu_bank_eco_netlist.tcl) \
  ECO_REPAIR_HOOK=$(abspath tools/hooks/rcu_bank_eco_repair.tcl)
