BANK := build/rcu_bank
BANK_RTL = $(sort $(wildcard rtl/rcu_bank*.sv)) rtl/rcu_fp32_add.sv rtl/rcu_sram_128x64.sv
BANK_SDC := constraints/rcu_bank_flow.sdc
BANK_CONFIG := flow/rcu_bank/config.mk
BANK_NETLIST := $(BANK)/synth/rcu_bank.v
BANK_RESULTS := $(BANK)/orfs/results/asap7/rcu_bank/base
BANK_TIMES := $(BANK)/stage_times.txt

# the search for least area, since the bank with three parks placed 5 um2 over its starting utilization
BANK_SYNTH := synthesize_for_area

FLOORPLAN_HOOKS := $(addprefix flow/rcu_bank/,pins.tcl macros.tcl pdn.tcl scan_insert.tcl check_constraints.tcl check_grid.tcl post_pdn.tcl utilization.tcl parasitics.tcl)
PLACE_HOOKS := $(addprefix flow/rcu_bank/,scan_stitch.tcl check_placement.tcl check_constraints.tcl report_place.tcl utilization.tcl)
CTS_HOOKS := $(addprefix flow/rcu_bank/,cts.mk pre_cts.tcl post_cts.tcl clock_report.tcl report_timing.tcl)
GRT_HOOKS := $(addprefix flow/rcu_bank/,route.mk post_grt.tcl)
ECO_HOOKS := flow/rcu_bank/eco.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-picture bank-cts bank-grt bank-route bank-eco bank-final bank-views FORCE

bank-synth: $(BANK_NETLIST)
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-place: $(BANK)/place.def
bank-picture: $(BANK)/place.png $(BANK)/grt_congestion.png
bank-cts: $(BANK_RESULTS)/4_cts.odb
bank-grt: $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_3_fillcell.odb
bank-eco: $(BANK_RESULTS)/5_route.odb
bank-final: $(BANK)/final/rcu_bank.def $(BANK)/final/rcu_bank.gds

# A stage runs again only when the content of its inputs changes. Each stamp holds their sums
# and keeps its date while they stay the same.
# $(call stamp,STAMP,FILES,TEXT,BUILT FIRST)
define stamp
$(1): FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,$(BANK)/stamps/synth,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk,$(shell $(SYNTHESIZER) --version) $(BANK_SYNTH)))
$(eval $(call stamp,$(BANK)/stamps/floorplan,$(BANK_NETLIST) $(BANK_SDC) $(BANK_CONFIG) $(FLOORPLAN_HOOKS) tools/tools.mk,$(shell $(PLACER) --version),$(BANK_NETLIST)))
$(eval $(call stamp,$(BANK)/stamps/place,$(BANK)/stamps/floorplan $(PLACE_HOOKS),,$(BANK_RESULTS)/2_floorplan.odb))
$(eval $(call stamp,$(BANK)/stamps/cts,$(BANK)/stamps/place $(CTS_HOOKS),,$(BANK_RESULTS)/3_place.odb))
$(eval $(call stamp,$(BANK)/stamps/grt,$(BANK)/stamps/cts $(GRT_HOOKS),,$(BANK_RESULTS)/4_cts.odb))
$(eval $(call stamp,$(BANK)/stamps/route,$(BANK)/stamps/grt,,$(BANK_RESULTS)/5_1_grt.odb))
$(eval $(call stamp,$(BANK)/stamps/eco,$(BANK)/stamps/route $(ECO_HOOKS),,$(BANK_RESULTS)/5_3_fillcell.odb))
$(eval $(call stamp,$(BANK)/stamps/final,$(BANK)/stamps/eco,,$(BANK_RESULTS)/5_route.odb))

# time of each stage
timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BANK_TIMES); exit $$status

$(BANK_NETLIST): $(BANK)/stamps/synth
	@mkdir -p $(@D)
	@$(call timed,synth,$(call $(BANK_SYNTH),rcu_bank,$(@D),$(BANK_SDC),$(BANK_RTL)) > $(@D)/synth.log 2>&1)

$(BANK_RESULTS)/2_floorplan.odb: $(BANK)/stamps/floorplan
	@$(call timed,floorplan,$(call orfs,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK)/orfs,do-yosys do-1_synth do-floorplan))

$(BANK_RESULTS)/3_place.odb: $(BANK)/stamps/place
	@$(call timed,place,$(call orfs,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK)/orfs,do-place))

$(BANK_RESULTS)/4_cts.odb: $(BANK)/stamps/cts
	@$(call timed,cts,$(call orfs,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK)/orfs,do-cts))

$(BANK_RESULTS)/5_1_grt.odb: $(BANK)/stamps/grt
	@$(call timed,grt,$(call orfs,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK)/orfs,do-5_1_grt))

$(BANK_RESULTS)/5_3_fillcell.odb: $(BANK)/stamps/route
	@$(call timed,route,$(call orfs,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK)/orfs,do-5_2_route do-5_3_fillcell))

# The routed layout is repaired in place, and written as 5_route.odb for the last stage.
$(BANK_RESULTS)/5_route.odb: $(BANK)/stamps/eco
	@$(call timed,eco,$(call orfs,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK)/orfs,RUN_SCRIPT=$(abspath flow/rcu_bank/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run))

$(BANK_RESULTS)/6_final.odb: $(BANK)/stamps/final
	@$(call timed,final,$(call orfs,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK)/orfs,do-finish do-gds))

$(BANK)/final/rcu_bank.def $(BANK)/final/rcu_bank.gds &: $(BANK_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(BANK_RESULTS)/6_final.def $(BANK)/final/rcu_bank.def
	cp $(BANK_RESULTS)/6_final.gds $(BANK)/final/rcu_bank.gds

$(BANK)/place.def: $(BANK_RESULTS)/3_place.odb
	@$(call write_def,$<,$@)

$(BANK)/place.png: $(BANK)/place.def flow/rcu_bank/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -exit flow/rcu_bank/picture.tcl

# global-route picture and congestion map
$(BANK)/grt.def: $(BANK_RESULTS)/5_1_grt.odb
	@$(call write_def,$<,$@)

$(BANK)/grt.png $(BANK)/grt_congestion.png &: $(BANK)/grt.def flow/rcu_bank/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(BANK)/grt.png CONGESTION_FILE=$(BANK)/grt_congestion.png \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/rcu_bank/picture.tcl > $(BANK)/grt_picture.log 2>&1

# final picture
$(BANK)/final.png: $(BANK)/final/rcu_bank.def flow/rcu_bank/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -exit flow/rcu_bank/picture.tcl > $(BANK)/final_picture.log 2>&1
FORCE:

# Timing views and abstract for the top level, one corner a session, from the final layout or,
# with BANK_VIEW_STAGE=4_cts, from the clock tree.
BANK_VIEW_STAGE ?= 6_final
BANK_VIEWS := $(BANK)/views
BANK_VIEW_FILES := $(addprefix $(BANK_VIEWS)/,rcu_bank.lef rcu_bank_slow.lib rcu_bank_typical.lib rcu_bank_fast.lib)
BANK_VIEW_ARGS = RUN_SCRIPT=$(abspath flow/rcu_bank/views.tcl) VIEW_STAGE=$(BANK_VIEW_STAGE) \
  VIEW_SDC=$(abspath constraints/rcu_bank_views.sdc) VIEW_DIR=$(abspath $(BANK_VIEWS))

bank-views: $(BANK_VIEW_FILES)

$(BANK_VIEW_FILES) &: $(BANK_RESULTS)/$(BANK_VIEW_STAGE).odb flow/rcu_bank/views.tcl constraints/rcu_bank_views.sdc
	@for corner in slow typical fast; do \
	  $(call orfs,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK)/orfs,$(BANK_VIEW_ARGS) CORNERS=$$corner RUN_LOG_NAME_STEM=7_views_$$corner run) \
	    > $(BANK)/views_$$corner.log 2>&1 || exit 1; \
	done

FORCE:
