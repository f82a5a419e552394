# Hand-off views of the 900 MHz grade, beside those of release 1.0 and in lists of their own, so
# that either can be handed off without the other's build.
GRADE_HANDOFF := build/handoff_900
GRADE_HANDOFF_INPUTS :=
GRADE_HANDOFF_FILES :=

# $(call grade_handoff_copy,NAME,FILE,SOURCE)
define grade_handoff_copy
$(GRADE_HANDOFF)/$(1)/$(2): $(abspath $(3))
	@mkdir -p $$(@D)
	cp $(abspath $(3)) $$@
GRADE_HANDOFF_INPUTS += $(abspath $(3))
GRADE_HANDOFF_FILES += $(GRADE_HANDOFF)/$(1)/$(2)
endef

# layout, netlist, the sign-off run's extracted wires of each corner and the sign-off SDC of each mode
# $(call grade_handoff_level,NAME,MODULE,GDS,NETLIST,SIGNOFF RUN,FUNC SDC,SHIFT SDC)
grade_handoff_level = $(eval $(call grade_handoff_copy,$(1),$(2).gds,$(3))) \
  $(eval $(call grade_handoff_copy,$(1),$(2).v,$(4))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call grade_handoff_copy,$(1),$(2)_$(corner).spef,$(5)/parasitics/$(HANDOFF_SPEF_$(corner)).spef))) \
  $(eval $(call grade_handoff_copy,$(1),$(2)_func.sdc,$(6))) \
  $(eval $(call grade_handoff_copy,$(1),$(2)_shift.sdc,$(7)))

$(call grade_handoff_level,rcu_bank_900,rcu_bank,$(GRADE_BANK)/final/rcu_bank.gds,$(GRADE_BANK_RESULTS)/6_final.v,\
  $(HANDOFF_SIGNOFF)/rcu_bank_900,constraints/rcu_bank_900_func.sdc,constraints/rcu_bank_shift.sdc)
$(eval $(call grade_handoff_copy,rcu_bank_900,rcu_bank.lef,$(GRADE_BANK_VIEWS)/rcu_bank.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call grade_handoff_copy,rcu_bank_900,rcu_bank_$(corner).lib,$(GRADE_BANK_VIEWS)/rcu_bank_$(corner).lib)))

# The top's signed-off GDS already holds the banks.
$(call grade_handoff_level,rcu_900,rcu,$(GRADE_TOP)/final/rcu.gds,$(GRADE_TOP_RESULTS)/6_final.v,\
  $(HANDOFF_SIGNOFF)/rcu_900,constraints/rcu_900_func.sdc,constraints/rcu_shift.sdc)

# abstract and timing views of the top, one corner a session, from its final layout and extracted
# wires, with the grade's bank views
GRADE_TOP_VIEW_INPUTS := $(abspath $(GRADE_TOP_RESULTS)/6_final.odb $(GRADE_TOP_RESULTS)/6_final.spef \
  $(addprefix $(GRADE_BANK_VIEWS)/,rcu_bank.lef rcu_bank_slow.lib rcu_bank_typical.lib rcu_bank_fast.lib))
GRADE_TOP_VIEW_FILES := $(addprefix $(GRADE_HANDOFF)/rcu_900/,rcu.lef rcu_slow.lib rcu_typical.lib rcu_fast.lib)
GRADE_HANDOFF_INPUTS += $(GRADE_TOP_VIEW_INPUTS)
GRADE_HANDOFF_FILES += $(GRADE_TOP_VIEW_FILES)

$(GRADE_TOP_VIEW_FILES) &: $(GRADE_TOP_VIEW_INPUTS) flow/rcu/views.tcl constraints/rcu_900_views.sdc
	@mkdir -p $(GRADE_HANDOFF)/rcu_900
	@start=$$(date +%s); for corner in $(HANDOFF_CORNERS); do \
	  $(call orfs,$(GRADE_TOP_CONFIG),$(GRADE_TOP_NETLIST),$(GRADE_HANDOFF)/orfs,RUN_SCRIPT=$(abspath flow/rcu/views.tcl) \
	    RCU_BANK_VIEWS=$(abspath $(GRADE_BANK_VIEWS)) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(RCU_FIFO_LIB) $(abspath $(GRADE_BANK_VIEWS))/rcu_bank_typical.lib' \
	    VIEW_ODB=$(abspath $(GRADE_TOP_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(GRADE_TOP_RESULTS)/6_final.spef) \
	    VIEW_SDC=$(abspath constraints/rcu_900_views.sdc) VIEW_DIR=$(abspath $(GRADE_HANDOFF)/rcu_900) \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner run) > $(GRADE_HANDOFF)/rcu_900/views_$$corner.log 2>&1 \
	    || { tail -20 $(GRADE_HANDOFF)/rcu_900/views_$$corner.log; exit 1; }; \
	done; echo "rcu_900 views $$(( $$(date +%s) - start )) s"

GRADE_HANDOFF_SUMS := $(GRADE_HANDOFF)/rcu_bank_900/SHA256SUMS $(GRADE_HANDOFF)/rcu_900/SHA256SUMS

$(GRADE_HANDOFF)/%/SHA256SUMS: FORCE
	@cd $(@D) && sha256sum $(sort $(notdir $(filter $(GRADE_HANDOFF)/$*/%,$(GRADE_HANDOFF_FILES)))) > SHA256SUMS.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: handoff-900 handoff-900-inputs handoff-900-files

handoff-900-inputs:
	@$(call check_inputs,handoff-900,$(GRADE_HANDOFF_INPUTS))

handoff-900: handoff-900-inputs
	@start=$$(date +%s); $(MAKE) --no-print-directory handoff-900-files && $(MAKE) --no-print-directory $(GRADE_HANDOFF_SUMS) \
	  && echo "handoff-900 $$(( $$(date +%s) - start )) s: $(words $(GRADE_HANDOFF_FILES)) files in $(GRADE_HANDOFF)"

handoff-900-files: $(GRADE_HANDOFF_FILES)
