HANDOFF := build/handoff
FLAT_GDS := build/flat_gds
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
handoff_source = $(if $(filter $(FLAT_GDS)/%,$(1)),$(1),$(abspath $(1)))

.PHONY: handoff handoff-inputs handoff-files flat-gds flat-inputs

# $(call handoff_copy,NAME,FILE,SOURCE)
define handoff_copy
$(HANDOFF)/$(1)/$(2): $(call handoff_source,$(3))
	@mkdir -p $$(@D)
	cp $(call handoff_source,$(3)) $$@
HANDOFF_INPUTS += $(call handoff_source,$(3))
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
$(call handoff_level,rcu_bank-eco,rcu_bank,$(ECO_BANK)/final/rcu_bank.gds,$(ECO_BANK)/final/rcu_bank.v,$(HANDOFF_SIGNOFF)/rcu_bank-eco)
$(call handoff_bank_views,rcu_bank-eco,$(ECO_VIEWS))

# top, whose signed-off GDS already holds the banks; after the ECO it is the assembly with the
# changed bank, handed off only once its XOR has passed
$(call handoff_level,rcu,rcu,$(TOP)/final/rcu.gds,$(TOP_RESULTS)/6_final.v,$(HANDOFF_SIGNOFF)/rcu)
$(call handoff_level,rcu-eco,rcu,$(FLAT_GDS)/rcu-eco.gds,$(TOP_RESULTS)/6_final.v,$(HANDOFF_SIGNOFF)/rcu-eco)
HANDOFF_INPUTS := $(filter-out $(FLAT_GDS)/%,$(HANDOFF_INPUTS))

$(HANDOFF)/rcu-eco/rcu.gds: $(FLAT_GDS)/xor.txt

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
$(eval $(call top_views,rcu-eco,$(ECO_VIEWS)))

HANDOFF_NAMES := rcu_bank rcu_bank-eco rcu rcu-eco
HANDOFF_SUMS := $(addsuffix /SHA256SUMS,$(addprefix $(HANDOFF)/,$(HANDOFF_NAMES)))

$(HANDOFF)/%/SHA256SUMS: FORCE
	@cd $(@D) && sha256sum $(sort $(notdir $(filter $(HANDOFF)/$*/%,$(HANDOFF_FILES)))) > SHA256SUMS.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The inputs are checked together first, so that one run names every missing file.
# $(call check_inputs,TARGET,FILES)
check_inputs = missing=$$(for file in $(sort $(2)); do [ -s $$file ] || echo "  $$file"; done); \
  if [ -n "$$missing" ]; then echo "$(1): missing inputs"; echo "$$missing"; exit 1; fi

handoff-inputs:
	@$(call check_inputs,handoff,$(HANDOFF_INPUTS) $(FLAT_INPUTS))

handoff: handoff-inputs
	@start=$$(date +%s); $(MAKE) --no-print-directory handoff-files && $(MAKE) --no-print-directory $(HANDOFF_SUMS) \
	  && echo "handoff $$(( $$(date +%s) - start )) s: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

handoff-files: $(HANDOFF_FILES)

# Flat GDS of the assembly before and after the ECO. Both are built by one script from the top's
# final GDS, with the bank cell's contents taken from the signed-off and from the changed bank.
# The one before must equal the top's own GDS, whose bank the flow merged, and the XOR of the two
# may differ only inside the bank outlines.
FLAT_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
FLAT_INPUTS := $(abspath $(TOP)/final/rcu.gds $(TOP)/final/rcu.def $(BANK)/final/rcu_bank.gds $(BANK)/final/rcu_bank.def \
  $(BANK_VIEWS)/rcu_bank.lef $(ECO_BANK)/final/rcu_bank.gds $(ECO_BANK)/final/rcu_bank.def)
FLAT_XOR = $(PYTHON_EXE) scripts/gds_xor.py --top-def $(abspath $(TOP)/final/rcu.def) \
  --bank-lef $(abspath $(BANK_VIEWS)/rcu_bank.lef) --layers $(FLAT_LAYERS)

flat-inputs:
	@$(call check_inputs,flat-gds,$(FLAT_INPUTS))

flat-gds: flat-inputs
	@start=$$(date +%s); $(MAKE) --no-print-directory $(FLAT_GDS)/xor.txt && echo "flat-gds $$(( $$(date +%s) - start )) s"

$(FLAT_GDS)/rcu.gds: $(abspath $(TOP)/final/rcu.gds $(BANK)/final/rcu_bank.gds) scripts/flat_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/flat_gds.py --top $(word 1,$^) --bank $(word 2,$^) --out $@ > $(@:.gds=.log) 2>&1 \
	  || { cat $(@:.gds=.log); rm -f $@; exit 1; }

$(FLAT_GDS)/rcu-eco.gds: $(abspath $(TOP)/final/rcu.gds $(ECO_BANK)/final/rcu_bank.gds) scripts/flat_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/flat_gds.py --top $(word 1,$^) --bank $(word 2,$^) --out $@ > $(@:.gds=.log) 2>&1 \
	  || { cat $(@:.gds=.log); rm -f $@; exit 1; }

# A failed XOR leaves its report as NAME.txt.new and no NAME.txt.
$(FLAT_GDS)/merge.txt: $(FLAT_GDS)/rcu.gds $(abspath $(TOP)/final/rcu.gds $(TOP)/final/rcu.def $(BANK_VIEWS)/rcu_bank.lef) scripts/gds_xor.py
	$(FLAT_XOR) --bank-def $(abspath $(BANK)/final/rcu_bank.def) --expect-same \
	  --report $@.new $(abspath $(TOP)/final/rcu.gds) $<
	@mv $@.new $@

$(FLAT_GDS)/xor.txt: $(FLAT_GDS)/rcu.gds $(FLAT_GDS)/rcu-eco.gds $(FLAT_GDS)/merge.txt \
  $(abspath $(TOP)/final/rcu.def $(BANK_VIEWS)/rcu_bank.lef $(ECO_BANK)/final/rcu_bank.def) scripts/gds_xor.py
	$(FLAT_XOR) --bank-def $(abspath $(ECO_BANK)/final/rcu_bank.def) --diff-gds $(FLAT_GDS)/xor.gds \
	  --report $@.new $(FLAT_GDS)/rcu.gds $(FLAT_GDS)/rcu-eco.gds
	@mv $@.new $@
