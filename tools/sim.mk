SIMULATOR ?= poppy
PLACER ?= laypnr

BANK ?= build/rcu_bank
BANK_CONFIG ?= flow/rcu_bank/config.mk
BANK_NETLIST ?= $(BANK)/synth/rcu_bank.v
BANK_RESULTS ?= $(BANK)/orfs/results/asap7/rcu_bank/base
TOP_NETLIST ?= build/rcu/synth/rcu.v

SIM := build/sim
SIM_FLAGS := --timescale 1ps/1ps --threads 4 --seed 1
SIM_RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard macros/*.sv))

# kit cell models, one copy for each threshold
# Sequential outputs get 10 ps, so that the clock reaches every flip-flop through the zero-delay
# clock gates and buffers before any flip-flop output moves.
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_FILES := $(notdir $(wildcard $(SIM_KIT)/asap7sc7p5t_*.v))
SIM_CELLS := $(foreach vt,R L SL,$(addprefix $(SIM)/cells/$(vt)/,$(SIM_KIT_FILES))) $(SIM_KIT)/empty.v

define sim_cells
$(SIM)/cells/$(1)/%.v: $(SIM_KIT)/%.v
	@mkdir -p $$(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' -e 's/^\(\s*\)buf (Q/\1buf #(0.01) (Q/' $$< > $$@
endef
$(foreach vt,R L SL,$(eval $(call sim_cells,$(vt))))

# $(call simulate,LOG,FLAGS AND SOURCES,TOP)
simulate = mkdir -p $(dir $(1)) && $(SIMULATOR) sim $(SIM_FLAGS) $(2) --top $(3) > $(1) 2>&1; status=$$?; \
  grep -E '^(chain|xcheck|scan shift|ERROR|FATAL|Error)' $(1) | tail -n 40; \
  [ $$status -eq 0 ] || echo "FAIL: see $(1)"; exit $$status

.PHONY: xcheck xcheck-netlist scan-shift

xcheck:
	@$(call simulate,$(SIM)/xcheck_rtl.log,$(SIM_RTL) tb/rcu_xcheck_tb.sv,rcu_xcheck_tb)

xcheck-netlist: $(TOP_NETLIST) $(BANK_NETLIST) $(SIM_CELLS)
	@$(call simulate,$(SIM)/xcheck_netlist.log,-nospecify $(TOP_NETLIST) $(BANK_NETLIST) \
	  $(sort $(wildcard macros/*.sv)) $(SIM_CELLS) tb/rcu_xcheck_tb.sv,rcu_xcheck_tb)

# the bank's stitched netlist after global placement, and its chains as the layout holds them
SCAN_BANK_PLACED ?= $(BANK_RESULTS)/3_place.odb
SCAN_BANK_DEF ?= $(BANK)/place.def

$(SIM)/rcu_bank_place.v: $(SCAN_BANK_PLACED) tools/equiv/write_netlist.tcl
	@mkdir -p $(@D)
	ODB_FILE=$(abspath $<) NETLIST_FILE=$(abspath $@) $(PLACER) -threads 4 -exit tools/equiv/write_netlist.tcl \
	  > $(SIM)/rcu_bank_place.log 2>&1 || { tail -20 $(SIM)/rcu_bank_place.log; exit 1; }

$(SIM)/rcu_bank_chains.txt: $(SCAN_BANK_DEF) scripts/check_floorplan.py
	@mkdir -p $(@D)
	@rm -f $@
	-@python3 scripts/check_floorplan.py --level rcu_bank --def $< --config $(BANK_CONFIG) --chains $@ \
	  > $(SIM)/rcu_bank_chains.log 2>&1
	@grep -E '^(chain|MISS: chain|MISS: .*scan)' $(SIM)/rcu_bank_chains.log || true
	@test -s $@ || { echo "FAIL: the chains of $< could not be traced"; exit 1; }

scan-shift: $(SIM)/rcu_bank_place.v $(SIM)/rcu_bank_chains.txt $(SIM_CELLS)
	@$(call simulate,$(SIM)/scan_shift_bank.log,-nospecify -G TOP=0 $< $(sort $(wildcard macros/*.sv)) $(SIM_CELLS) \
	  tb/rcu_scan_tb.sv $$(awk '{ printf "+length%d=%d +invert%d=%d ", $$1, $$2, $$1, $$3 }' $(SIM)/rcu_bank_chains.txt),rcu_scan_tb)
