BANK := build/rcu_bank
BANK_RTL = $(sort $(wildcard rtl/rcu_bank*.sv)) rtl/rcu_fp32_add.sv rtl/rcu_sram_128x64.sv
BANK_SDC := constraints/rcu_bank_flow.sdc
BANK_CONFIG := flow/rcu_bank/config.mk
BANK_NETLIST := $(BANK)/synth/rcu_bank.v
BANK_RESULTS := $(BANK)/orfs/results/asap7/rcu_bank/base
BANK_TIMES := $(BANK)/stage_times.txt

FLOORPLAN_HOOKS := $(addprefix flow/rcu_bank/,pins.tcl macros.tcl pdn.tcl scan_insert.tcl check_constraints.tcl check_grid.tcl)
PLACE_HOOKS := $(addprefix flow/rcu_bank/,scan_stitch.tcl check_placement.tcl check_constraints.tcl)

.PHONY: bank-synth bank-floorplan bank-place bank-picture FORCE

bank-synth: $(BANK_NETLIST)
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-place: $(BANK)/place.def
bank-picture: $(BANK)/place.png

# A stage runs again only when the content of its inputs changes. Each stamp holds their sums
# and keeps its date while they stay the same.
# $(call stamp,STAMP,FILES,TEXT,BUILT FIRST)
define stamp
$(1): FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,$(BANK)/stamps/synth,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl,$(shell $(SYNTHESIZER) --version)))
$(eval $(call stamp,$(BANK)/stamps/floorplan,$(BANK_NETLIST) $(BANK_SDC) $(BANK_CONFIG) $(FLOORPLAN_HOOKS) tools/tools.mk,$(shell $(PLACER) --version),$(BANK_NETLIST)))
$(eval $(call stamp,$(BANK)/stamps/place,$(BANK)/stamps/floorplan $(PLACE_HOOKS),,$(BANK_RESULTS)/2_floorplan.odb))

# time of each stage
timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BANK_TIMES); exit $$status

$(BANK_NETLIST): $(BANK)/stamps/synth
	@mkdir -p $(@D)
	@$(call timed,synth,$(call synthesize,rcu_bank,$(@D),$(BANK_SDC),$(BANK_RTL)) > $(@D)/synth.log 2>&1)

$(BANK_RESULTS)/2_floorplan.odb: $(BANK)/stamps/floorplan
	@$(call timed,floorplan,$(call orfs,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK)/orfs,do-yosys do-1_synth do-floorplan))

$(BANK_RESULTS)/3_place.odb: $(BANK)/stamps/place
	@$(call timed,place,$(call orfs,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK)/orfs,do-place))

$(BANK)/place.def: $(BANK_RESULTS)/3_place.odb
	@$(call write_def,$<,$@)

$(BANK)/place.png: $(BANK)/place.def flow/rcu_bank/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -exit flow/rcu_bank/picture.tcl
FORCE:
