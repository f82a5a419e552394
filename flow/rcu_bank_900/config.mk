# The grade's bank runs the 800 MHz bank's flow and hooks, with the grade's constraints.
include $(dir $(lastword $(MAKEFILE_LIST)))../rcu_bank/config.mk
GRADE_BANK_FLOW := $(abspath $(BANK_FLOW)/../rcu_bank_900)

export SYNTH_NETLIST_FILES = $(PROJECT)/build/rcu_bank_900/synth/rcu_bank.v
export SDC_FILE = $(PROJECT)/constraints/rcu_bank_900_flow.sdc
export BANK_SDC = $(SDC_FILE)

# The floorplan's timing repair runs before any stage sets the barred cells, so they are set here.
export PRE_FLOORPLAN_TCL = $(GRADE_BANK_FLOW)/dont_use.tcl

# area recovery between global and detailed placement
export POST_RESIZE_TCL = $(GRADE_BANK_FLOW)/recover_area.tcl
