# The grade's bank runs the 800 MHz bank's flow and hooks, with the grade's constraints.
include $(dir $(lastword $(MAKEFILE_LIST)))../rcu_bank/config.mk
GRADE_BANK_FLOW := $(abspath $(BANK_FLOW)/../rcu_bank_900)

export SYNTH_NETLIST_FILES = $(PROJECT)/build/rcu_bank_900/synth/rcu_bank.v
export SDC_FILE = $(PROJECT)/constraints/rcu_bank_900_flow.sdc
export BANK_SDC = $(SDC_FILE)

# The floorplan's timing repair runs before any stage sets the barred cells, so they are set here.
export PRE_FLOORPLAN_TCL = $(GRADE_BANK_FLOW)/dont_use.tcl

# Global placement aims the routes at 90% of the adjusted capacity where it swells cells, as at the
# top, because the clock tree and the repairs that follow add demand.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# area recovery between global and detailed placement
export POST_RESIZE_TCL = $(GRADE_BANK_FLOW)/recover_area.tcl

# Spare gate groups of the top's kind, two rows of eight, placed after the grid and before the
# other cells, so that they count in the starting utilization. The north row stands beside the
# SRAMs, 5 and 16 um west of each SRAM's pin column; the south row runs evenly along the core under
# the tag unit and the drain logic.
export RCU_SPARE_CELLS     = INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 AND2x2 OR2x2 BUFx2
export RCU_SPARE_TIE       = TIELOx1
export RCU_SPARE_NORTH_Y   = 47
export RCU_SPARE_SRAM_WEST = 5 16
export RCU_SPARE_SOUTH_Y   = 14
export RCU_SPARE_COLUMNS   = 8

# Spare check bounds: the south row's pitch of 22.8 um with a few sites of shift, and the farthest
# register of a lane's stage 1, the tag unit or the drain logic from its nearest group, about one
# and a half pitches.
export RCU_SPARE_MAX_GAP      = 25
export RCU_SPARE_MAX_DISTANCE = 35
export POST_PDN_TCL        = $(GRADE_BANK_FLOW)/post_pdn.tcl
