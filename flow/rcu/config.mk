export DESIGN_NAME     = rcu
export DESIGN_NICKNAME = rcu
export PLATFORM        = asap7

RCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RCU_FLOW := $(RCU_ROOT)/flow/rcu

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(RCU_ROOT)/build/rcu/synth/rcu.v
export SDC_FILE            ?= $(RCU_ROOT)/constraints/rcu_flow.sdc
export RCU_FLOW_SDC        := $(SDC_FILE)

# libraries and abstracts, slow corner for setup and fast for hold
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export RCU_BANK_VIEWS ?= $(RCU_ROOT)/build/rcu_bank/views
export RCU_BANK_GDS   ?= $(RCU_ROOT)/build/rcu_bank/final/rcu_bank.gds
RCU_FIFO_SRAM   = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
RCU_FIFO_LIB    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(RCU_BANK_VIEWS)/rcu_bank.lef $(RCU_FIFO_SRAM)
export ADDITIONAL_LIBS = $(RCU_BANK_VIEWS)/rcu_bank_slow.lib $(RCU_FIFO_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RCU_FIFO_LIB) $(RCU_BANK_VIEWS)/rcu_bank_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RCU_FIFO_LIB) $(RCU_BANK_VIEWS)/rcu_bank_fast.lib

# Only flops with a scan twin may be placed, and clock gates and scan flops come from synthesis
# and the scan step. The RVT XOR2 and XNOR2 cells lack arcs in the fast view. The platform sets
# this list after the design, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG* \
  XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

export LAYER_PARASITICS_FILE = $(RCU_FLOW)/parasitics.tcl

# floorplan
# The outline is built in the floorplan hook from the bank abstract, the spine height in whole
# rows and the channel between the banks of a row, cut down to the grid on which the east banks'
# pins meet their tracks. At 50 um the global route stayed 117 tracks over on 113 gcell edges,
# all within 10 um of the bank pin edges; 54 um took that to about 55 on 50.
export RCU_SPINE_HEIGHT   ?= 54
export RCU_CHANNEL_WIDTH  ?= 12
export RCU_SRAM_GAP       ?= 19
export PRE_FLOORPLAN_TCL   = $(RCU_FLOW)/outline.tcl
export IO_CONSTRAINTS      = $(RCU_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RCU_FLOW)/macros.tcl
export TAPCELL_TCL         = $(RCU_FLOW)/tapcell.tcl
export PDN_TCL             = $(RCU_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(RCU_FLOW)/check_grid.tcl
export POST_FLOORPLAN_TCL  = $(RCU_FLOW)/scan_insert.tcl

# The first global route overflowed in the rows along the bank pin edges, where every bank net
# turns into the spine, so eight rows there are kept free of cells.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export IO_PLACER_H       = M4 M6
export IO_PLACER_V       = M5 M7

# placement
export PLACE_DENSITY    = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL  = $(RCU_ROOT)/tools/hooks/rcu_place.tcl
export POST_GLOBAL_PLACE_TCL = $(RCU_FLOW)/scan_stitch.tcl

# routing layers, M8 and M9 carry the supply alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# later stages, each in a file of its own so that a change there reruns only that stage and those after it
include $(RCU_FLOW)/cts.mk
include $(RCU_FLOW)/route.mk
include $(RCU_FLOW)/final.mk

# run
export NUM_CORES ?= 4
export OR_SEED    = 1
export SKIP_REPORT_METRICS ?= 1
