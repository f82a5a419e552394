BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(BANK_FLOW)/../..)

export DESIGN_NAME = rcu_bank
export DESIGN_NICKNAME = rcu_bank
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT)/build/rcu_bank/synth/rcu_bank.v
export SDC_FILE = $(PROJECT)/constraints/rcu_bank_flow.sdc
export BANK_SDC = $(SDC_FILE)

# libraries: slow corner for setup, fast for hold, three thresholds
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Only flops with a scan twin may be placed, and scan flops and clock gates come from synthesis
# and the scan step alone. The RVT XOR2 and XNOR2 cells lack arcs in the fast view. The platform
# sets this list after us, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG* \
  XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

# run
export NUM_CORES ?= 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = $(BANK_FLOW)/parasitics.tcl

# floorplan: 238 rows of 0.27 um and 3,400 sites, for 54% utilization at the floorplan, core two rows and ten sites in from the die edge
export DIE_AREA = 0 0 183.6 64.26
export CORE_AREA = 0.54 0.54 183.06 63.72
export FOOTPRINT_TCL = $(BANK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export POST_SYNTH_TCL = $(BANK_FLOW)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/scan_insert.tcl
export POST_PDN_TCL = $(BANK_FLOW)/post_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/check_placement.tcl

# later stages, each in a file of its own so that a change there reruns only that stage and those after it
include $(BANK_FLOW)/cts.mk
include $(BANK_FLOW)/route.mk
