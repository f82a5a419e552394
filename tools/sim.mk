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

# Give other netlists as XCHECK_BANK_NETLIST and XCHECK_TOP_NETLIST, not BANK_NETLIST and
# TOP_NETLIST: on a sub-make's command line those would make a synthesis rule a second recipe.
XCHECK_BANK_NETLIST ?= $(BANK_NETLIST)
XCHECK_TOP_NETLIST ?= $(TOP_NETLIST)

xcheck-netlist: $(XCHECK_TOP_NETLIST) $(XCHECK_BANK_NETLIST) $(SIM_CELLS)
	@$(call simulate,$(SIM)/xcheck_netlist.log,-nospecify $(XCHECK_TOP_NETLIST) $(XCHECK_BANK_NETLIST) \
	  $(sort $(wildcard macros/*.sv)) $(SIM_CELLS) tb/rcu_xcheck_tb.sv,rcu_xcheck_tb)

# the bank's stitched netlist after global placement, and its chains as the layout holds them
SCAN_BANK_PLACED ?= $(BANK_RESULTS)/3_place.odb
SCAN_BANK_DEF ?= $(BANK)/place.def

$(SIM)/rcu_bank_place.v: $(SCAN_BANK_PLACED) tools/equiv/write_netlist.tcl
	@mkdir -p $(@D)
	ODB_FILE=$(abspath $<) NETLIST_FILE=$(abspath $@) $(PLACER) -threads 4 -exit tools/equiv/write_netlist.tcl \
	  > $(SIM)/rcu_bank_place.log 2>&1 || { tail -20 $(SIM)/rcu_bank_place.log; exit 1; }

# The trace does not judge utilization, which the floorplan check holds to its limit. A failed trace
# removes its table, so that the next run traces again.
$(SIM)/rcu_bank_chains.txt: $(SCAN_BANK_DEF) scripts/check_floorplan.py
	@mkdir -p $(@D)
	@rm -f $@
	@python3 scripts/check_floorplan.py --level rcu_bank --def $< --config $(BANK_CONFIG) --chains $@ \
	  --no-utilization-limit > $(SIM)/rcu_bank_chains.log 2>&1; status=$$?; \
	  grep -E '^(chain|MISS|FAIL)' $(SIM)/rcu_bank_chains.log; \
	  [ $$status -eq 0 ] || { rm -f $@; echo "FAIL: see $(SIM)/rcu_bank_chains.log"; exit $$status; }
	@test -s $@ || { echo "FAIL: the chains of $< could not be traced"; exit 1; }

# the top's stitched netlist after global placement, and its own part of each chain
SCAN_TOP_PLACED ?= build/rcu/orfs/results/asap7/rcu/base/3_place.odb
SCAN_TOP_DEF ?= build/rcu/place.def
SCAN_TOP_CONFIG ?= flow/rcu/config.mk

$(SIM)/rcu_place.v: $(SCAN_TOP_PLACED) tools/equiv/write_netlist.tcl
	@mkdir -p $(@D)
	ODB_FILE=$(abspath $<) NETLIST_FILE=$(abspath $@) $(PLACER) -threads 4 -exit tools/equiv/write_netlist.tcl \
	  > $(SIM)/rcu_place.log 2>&1 || { tail -20 $(SIM)/rcu_place.log; exit 1; }

$(SIM)/rcu_chains.txt: $(SCAN_TOP_DEF) scripts/check_floorplan.py
	@mkdir -p $(@D)
	@rm -f $@
	@python3 scripts/check_floorplan.py --level rcu --def $< --config $(SCAN_TOP_CONFIG) --chains $@ \
	  --no-utilization-limit > $(SIM)/rcu_chains.log 2>&1; status=$$?; \
	  grep -E '^(chain|MISS|FAIL)' $(SIM)/rcu_chains.log; \
	  [ $$status -eq 0 ] || { rm -f $@; echo "FAIL: see $(SIM)/rcu_chains.log"; exit $$status; }
	@test -s $@ || { echo "FAIL: the chains of $< could not be traced"; exit 1; }

# Expected length and inversion of each chain as plusargs. Chains 0 to 7 of the top cross four
# banks after its own flops, chain 8 none. In the top's own run the stand-in bank holds k + 1
# flops on chain k and does not invert.
scan_bank_args = awk '{ printf "+length%d=%d +invert%d=%d ", $$1, $$2, $$1, $$3 }' $(SIM)/rcu_bank_chains.txt
scan_top_args = awk '{ banks = $$1 < 8 ? 4 : 0; \
  printf "+length%d=%d +invert%d=%d ", $$1, $$2 + banks * ($$1 + 1), $$1, $$3 }' $(SIM)/rcu_chains.txt
scan_assembled_args = awk 'FNR == NR { length_of[$$1] = $$2; invert_of[$$1] = $$3; next } \
  { banks = $$1 < 8 ? 4 : 0; \
    printf "+length%d=%d +invert%d=%d ", $$1, $$2 + banks * length_of[$$1], $$1, ($$3 + banks * invert_of[$$1]) % 2 }' \
  $(SIM)/rcu_bank_chains.txt $(SIM)/rcu_chains.txt

SCAN_MACROS = $(sort $(wildcard macros/*.sv))
SCAN_MISSES = ^MISS: (chain [0-9]|[0-9]+ (scan flops|flip-flops have no scan|scan_in ports))

# The bank alone, the top with stand-in banks, and the top with the placed banks. Every run goes
# ahead, and the target fails if any of them failed or the trace left a flop off the chains.
scan-shift: $(SIM)/rcu_bank_place.v $(SIM)/rcu_bank_chains.txt $(SIM)/rcu_place.v $(SIM)/rcu_chains.txt $(SIM_CELLS)
	@status=0; \
	echo "scan shift, bank"; \
	( $(call simulate,$(SIM)/scan_shift_bank.log,-nospecify -G TOP=0 $(SIM)/rcu_bank_place.v $(SCAN_MACROS) \
	  $(SIM_CELLS) tb/rcu_scan_tb.sv $$($(scan_bank_args)),rcu_scan_tb) ) || status=1; \
	echo "scan shift, top with stand-in banks"; \
	( $(call simulate,$(SIM)/scan_shift_top.log,-nospecify -G TOP=1 +define+SCAN_BANK_STANDIN $(SIM)/rcu_place.v \
	  $(SCAN_MACROS) $(SIM_CELLS) tb/rcu_scan_tb.sv $$($(scan_top_args)),rcu_scan_tb) ) || status=1; \
	echo "scan shift, top with placed banks"; \
	( $(call simulate,$(SIM)/scan_shift_assembled.log,-nospecify -G TOP=1 $(SIM)/rcu_place.v $(SIM)/rcu_bank_place.v \
	  $(SCAN_MACROS) $(SIM_CELLS) tb/rcu_scan_tb.sv $$($(scan_assembled_args)),rcu_scan_tb) ) || status=1; \
	if grep -qE '$(SCAN_MISSES)' $(SIM)/rcu_bank_chains.log $(SIM)/rcu_chains.log; then \
	  echo "FAIL: the chain trace has misses, see $(SIM)/rcu_bank_chains.log and $(SIM)/rcu_chains.log"; status=1; \
	fi; \
	exit $$status
