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

# Spare gate groups, two rows along the spine, placed after the grid and before the other cells.
# The register block's group sits under the north channel and the drain unit's between its SRAM
# pairs.
export RCU_SPARE_CELLS   = INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 AND2x2 OR2x2 BUFx2
export RCU_SPARE_TIE     = TIELOx1
export RCU_SPARE_COLUMNS = 15
export RCU_SPARE_ROWS    = 0.25 0.75
export RCU_SPARE_MAX_GAP = 30
export POST_PDN_TCL      = $(GRADE_TOP_FLOW)/post_pdn.tcl

# global route, with the grade's SRAM lead aim
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_TOP_FLOW)/pre_global_route.tcl

# Global placement aims the routes at 90% of the adjusted capacity where it swells cells, since the
# clock tree and the repairs that follow add demand: aimed at 100%, the global route ended 1 to 2
# tracks over on 34 edges, on the spine's long repeater rows and at the channel mouths.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
