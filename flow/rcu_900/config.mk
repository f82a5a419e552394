# The grade's top runs the 800 MHz top's flow and hooks, with the grade's constraints and bank.
GRADE_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SDC_FILE ?= $(abspath $(GRADE_TOP_FLOW)/../../constraints/rcu_900_flow.sdc)
export RCU_BANK_VIEWS ?= $(abspath $(GRADE_TOP_FLOW)/../../build/rcu_bank_900/views)
export RCU_BANK_GDS ?= $(abspath $(GRADE_TOP_FLOW)/../../build/rcu_bank_900/final/rcu_bank.gds)
include $(GRADE_TOP_FLOW)/../rcu/config.mk

# The floorplan's timing repair runs before any stage sets the barred cells, so they are set first.
export PRE_FLOORPLAN_TCL = $(GRADE_TOP_FLOW)/pre_floorplan.tcl

# Hold is repaired to the bank's 10 ps, since release 1.0's 5 ps left the register port's write
# data at +1.75 ps at the fast corner.
export HOLD_SLACK_MARGIN = 10
