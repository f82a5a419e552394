HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SPEF_slow := SS
HANDOFF_SPEF_typical := TT
HANDOFF_SPEF_fast := FF
HANDOFF_SIGNOFF ?= build/signoff

# Every input of another level is named by its absolute path, which no rule of the flow builds, so
# that a missing one ends the run here instead of rebuilding a signed-off level.
HANDOFF_INPUTS :=
HANDOFF_FILES :=

.PHONY: handoff handoff-inputs handoff-files

# $(call handoff_copy,NAME,FILE,SOURCE)
define handoff_copy
$(HANDOFF)/$(1)/$(2): $(abspath $(3))
	@mkdir -p $$(@D)
	cp $(abspath $(3)) $$@
HANDOFF_INPUTS += $(abspath $(3))
HANDOFF_FILES += $(HANDOFF)/$(1)/$(2)
endef

# layout, netlist, the sign-off run's extracted wires of each corner and the sign-off SDC of each mode
# $(call handoff_level,NAME,MODULE,GDS,NETLIST,SIGNOFF RUN)
handoff_level = $(eval $(call handoff_copy,$(1),$(2).gds,$(3))) \
  $(eval $(call handoff_copy,$(1),$(2).v,$(4))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(1),$(2)_$(corner).spef,$(5)/parasitics/$(HANDOFF_SPEF_$(corner)).spef))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(1),$(2)_$(mode).sdc,constraints/$(2)_$(mode).sdc)))

# abstract and timing views of the bank, as its own flow writes them
# $(call handoff_bank_views,NAME,VIEWS)
handoff_bank_views = $(eval $(call handoff_copy,$(1),rcu_bank.lef,$(2)/rcu_bank.lef)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(1),rcu_bank_$(corner).lib,$(2)/rcu_bank_$(corner).lib)))

# bank
$(call handoff_level,rcu_bank,rcu_bank,$(BANK)/final/rcu_bank.gds,$(BANK_RESULTS)/6_final.v,$(HANDOFF_SIGNOFF)/rcu_bank)
$(call handoff_bank_views,rcu_bank,$(BANK_VIEWS))

# top, whose signed-off GDS already holds the banks
$(call handoff_level,rcu,rcu,$(TOP)/final/rcu.gds,$(TOP_RESULTS)/6_final.v,$(HANDOFF_SIGNOFF)/rcu)

# Abstract and timing views of the top, one corner a session, from its final layout and extracted
# wires, with the views of the bank that it holds. The abstract is written with the slow corner.
TOP_VIEW_SDC := constraints/rcu_views.sdc
TOP_VIEW_SPEF := $(TOP_RESULTS)/6_final.spef

# $(call top_views,NAME,BANK VIEWS)
define top_views
TOP_VIEW_INPUTS_$(1) := $(abspath $(TOP_RESULTS)/6_final.odb $(TOP_VIEW_SPEF) $(addprefix $(2)/,rcu_bank.lef \
  rcu_bank_slow.lib rcu_bank_typical.lib rcu_bank_fast.lib))
HANDOFF_INPUTS += $$(TOP_VIEW_INPUTS_$(1))
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/,rcu.lef rcu_slow.lib rcu_typical.lib rcu_fast.lib)

$(addprefix $(HANDOFF)/$(1)/,rcu.lef rcu_slow.lib rcu_typical.lib rcu_fast.lib) &: $$(TOP_VIEW_INPUTS_$(1)) \
  flow/rcu/views.tcl $(TOP_VIEW_SDC)
	@mkdir -p $(HANDOFF)/$(1)
	@start=$$$$(date +%s); for corner in $(HANDOFF_CORNERS); do \
	  $$(call orfs,$(TOP_CONFIG),$(TOP_NETLIST),$(HANDOFF)/orfs/$(1),RUN_SCRIPT=$(abspath flow/rcu/views.tcl) \
	    RCU_BANK_VIEWS=$(abspath $(2)) 'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(RCU_FIFO_LIB) $(abspath $(2))/rcu_bank_typical.lib' \
	    VIEW_ODB=$(abspath $(TOP_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(TOP_VIEW_SPEF)) \
	    VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) VIEW_DIR=$(abspath $(HANDOFF)/$(1)) \
	    CORNERS=$$$$corner RUN_LOG_NAME_STEM=views_$$$$corner run) > $(HANDOFF)/$(1)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$(1)/views_$$$$corner.log; exit 1; }; \
	done; echo "$(1) views $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call top_views,rcu,$(BANK_VIEWS)))

HANDOFF_NAMES := rcu_bank rcu
HANDOFF_SUMS := $(addsuffix /SHA256SUMS,$(addprefix $(HANDOFF)/,$(HANDOFF_NAMES)))

$(HANDOFF)/%/SHA256SUMS: FORCE
	@cd $(@D) && sha256sum $(sort $(notdir $(filter $(HANDOFF)/$*/%,$(HANDOFF_FILES)))) > SHA256SUMS.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The inputs are checked together first, so that one run names every missing file.
# $(call check_inputs,TARGET,FILES)
check_inputs = missing=$$(for file in $(sort $(2)); do [ -s $$file ] || echo "  $$file"; done); \
  if [ -n "$$missing" ]; then echo "$(1): missing inputs"; echo "$$missing"; exit 1; fi

handoff-inputs:
	@$(call check_inputs,handoff,$(HANDOFF_INPUTS))

handoff: handoff-inputs
	@start=$$(date +%s); $(MAKE) --no-print-directory handoff-files && $(MAKE) --no-print-directory $(HANDOFF_SUMS) \
	  && echo "handoff $$(( $$(date +%s) - start )) s: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

handoff-files: $(HANDOFF_FILES)
