TOP := build/rcu
TOP_RTL = rtl/rcu.sv rtl/rcu_ingress.sv rtl/rcu_drain.sv rtl/rcu_regs.sv rtl/rcu_sram_64x64.sv rtl/rcu_bank.sv
TOP_SDC ?= constraints/rcu_flow.sdc
TOP_CONFIG := flow/rcu/config.mk
TOP_NETLIST := $(TOP)/synth/rcu.v
TOP_VARIANT ?= base
TOP_RESULTS := $(TOP)/orfs/results/asap7/rcu/$(TOP_VARIANT)
TOP_REPORTS := $(TOP)/orfs/reports/asap7/rcu/$(TOP_VARIANT)
TOP_LOGS := $(TOP)/orfs/logs/asap7/rcu/$(TOP_VARIANT)
TOP_TIMES := $(TOP)/stage_times.txt

# the main run writes its placement, pictures and final layout to fixed places, a variant to a folder of its own
TOP_OUT := $(if $(filter base,$(TOP_VARIANT)),$(TOP),$(TOP)/$(TOP_VARIANT))

# abstract, timing views and layout of the bank partition, from its own flow
TOP_BANK_VIEWS ?= build/rcu_bank/views
TOP_BANK_GDS ?= build/rcu_bank/final/rcu_bank.gds
TOP_BANK_FILES = $(addprefix $(TOP_BANK_VIEWS)/,rcu_bank.lef rcu_bank_slow.lib rcu_bank_fast.lib)

TOP_FLOORPLAN_HOOKS := $(addprefix flow/rcu/,outline.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl check_grid.tcl \
  parasitics.tcl scan_insert.tcl)
TOP_PLACE_HOOKS := $(addprefix flow/rcu/,scan_stitch.tcl) tools/hooks/rcu_place.tcl
TOP_CTS_HOOKS := $(addprefix flow/rcu/,cts.mk pre_cts.tcl cts.tcl clock_balance.tcl clock_report.tcl timing_report.tcl)
TOP_GRT_HOOKS := $(addprefix flow/rcu/,route.mk pre_global_route.tcl global_route.tcl clock_balance.tcl timing_report.tcl) tools/hooks/rcu_global_route.tcl
TOP_ROUTE_HOOKS := flow/rcu/route.mk
TOP_ECO_HOOKS := $(addprefix flow/rcu/,eco.tcl clock_report.tcl timing_report.tcl)
TOP_FINAL_HOOKS := $(addprefix flow/rcu/,final.mk final_report.tcl clock_report.tcl timing_report.tcl)
TOP_FLOW_ARGS = SDC_FILE=$(abspath $(TOP_SDC)) RCU_BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) \
  RCU_BANK_GDS=$(abspath $(TOP_BANK_GDS)) FLOW_VARIANT=$(TOP_VARIANT)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-picture TOP_FORCE

# A stage runs again only when the content of its inputs changes: each stamp holds their sums
# and keeps its date while they stay the same.
# $(call top_stamp,STAMP,FILES,TEXT,BUILT FIRST)
define top_stamp
$(1): TOP_FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_OUT)/place.def $(TOP_REPORTS)/3_place_bank_paths.rpt $(TOP_OUT)/place.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_3_fillcell.odb
top-eco: $(TOP_RESULTS)/5_4_eco.odb
top-final: $(TOP_OUT)/final/rcu.def $(TOP_OUT)/final/rcu.gds $(TOP_OUT)/route.png
top-picture: $(TOP_OUT)/place.png $(TOP_OUT)/place_congestion.png

TOP_STAMPS = $(TOP)/stamps/$(TOP_VARIANT)
$(eval $(call top_stamp,$(TOP_STAMPS)/synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(shell $(SYNTHESIZER) --version)))
$(eval $(call top_stamp,$(TOP_STAMPS)/floorplan,$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS) $(TOP_BANK_FILES) tools/tools.mk,$(shell $(PLACER) --version),$(TOP_NETLIST)))
$(eval $(call top_stamp,$(TOP_STAMPS)/place,$(TOP_STAMPS)/floorplan $(TOP_PLACE_HOOKS),,$(TOP_RESULTS)/2_floorplan.odb))
$(eval $(call top_stamp,$(TOP_STAMPS)/cts,$(TOP_STAMPS)/place $(TOP_CTS_HOOKS),,$(TOP_RESULTS)/3_place.odb))
$(eval $(call top_stamp,$(TOP_STAMPS)/grt,$(TOP_STAMPS)/cts $(TOP_GRT_HOOKS),,$(TOP_RESULTS)/4_cts.odb))
$(eval $(call top_stamp,$(TOP_STAMPS)/route,$(TOP_STAMPS)/grt $(TOP_ROUTE_HOOKS),,$(TOP_RESULTS)/5_1_grt.odb))
$(eval $(call top_stamp,$(TOP_STAMPS)/eco,$(TOP_STAMPS)/route $(TOP_ECO_HOOKS),,$(TOP_RESULTS)/5_3_fillcell.odb))
$(eval $(call top_stamp,$(TOP_STAMPS)/final,$(TOP_STAMPS)/eco $(TOP_FINAL_HOOKS) $(TOP_BANK_GDS),,$(TOP_RESULTS)/5_4_eco.odb))

top_timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_TIMES); exit $$status
top_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP)/orfs,$(TOP_FLOW_ARGS) $(1))

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	@mkdir -p $(@D)
	@$(call top_timed,top synth,$(call synthesize,rcu,$(@D),$(TOP_SDC),$(TOP_RTL)) > $(@D)/synth.log 2>&1)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@$(call top_timed,top floorplan,$(call top_orfs,do-yosys do-1_synth do-floorplan))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	@$(call top_timed,top place,$(call top_orfs,do-place))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	@$(call top_timed,top cts,$(call top_orfs,do-cts))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	@$(call top_timed,top global route,$(call top_orfs,do-5_1_grt))

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/route
	@$(call top_timed,top detailed route,$(call top_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# The ECO's layout takes the place of the routed one, which stays as 5_3_fillcell.odb.
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco
	@$(call top_timed,top eco,$(call top_orfs,RUN_SCRIPT=$(abspath flow/rcu/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run))
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final
	@$(call top_timed,top final,$(call top_orfs,do-finish do-gds))

# the placed design as DEF, for the floorplan and scan check and the early sign-off
$(TOP_OUT)/place.def: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	@$(call write_def,$<,$@)

# congestion, slow-corner paths and the paths to and from the bank pins
$(TOP_REPORTS)/3_place_bank_paths.rpt: $(TOP_RESULTS)/3_place.odb flow/rcu/place_report.tcl
	@$(call top_timed,top place report,$(call top_orfs,RUN_SCRIPT=$(abspath flow/rcu/place_report.tcl) \
	  RUN_LOG_NAME_STEM=3_6_place_report run))

$(TOP_OUT)/final/rcu.def $(TOP_OUT)/final/rcu.gds &: $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(TOP_OUT)/final/rcu.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/final/rcu.gds

TOP_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_64x64.lef) $(abspath $(TOP_BANK_VIEWS)/rcu_bank.lef)
top_picture = QT_QPA_PLATFORM=offscreen RCU_PICTURE_LEFS="$(TOP_PICTURE_LEFS)" RCU_PICTURE_DEF=$(abspath $(1)) \
  RCU_PICTURE_PNG=$(abspath $(2)) $(3) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/rcu/picture.tcl

# pictures of the placement with a map of horizontal congestion, and of the routed layout, drawn by OpenROAD
$(TOP_OUT)/place.png $(TOP_OUT)/place_congestion.png &: $(TOP_OUT)/place.def flow/rcu/picture.tcl
	$(call top_picture,$<,$(TOP_OUT)/place.png,RCU_CONGESTION_PNG=$(abspath $(TOP_OUT)/place_congestion.png)) \
	  > $(TOP_OUT)/picture.log 2>&1

$(TOP_OUT)/route.png: $(TOP_OUT)/final/rcu.def flow/rcu/picture.tcl
	$(call top_picture,$<,$@,) > $(TOP_OUT)/route_picture.log 2>&1

TOP_FORCE:
