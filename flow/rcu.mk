TOP := build/rcu
TOP_RTL = rtl/rcu.sv rtl/rcu_ingress.sv rtl/rcu_drain.sv rtl/rcu_regs.sv rtl/rcu_sram_64x64.sv rtl/rcu_bank.sv
TOP_SDC ?= constraints/rcu_flow.sdc
TOP_CONFIG := flow/rcu/config.mk
TOP_NETLIST := $(TOP)/synth/rcu.v
TOP_VARIANT ?= base
TOP_RESULTS := $(TOP)/orfs/results/asap7/rcu/$(TOP_VARIANT)
TOP_REPORTS := $(TOP)/orfs/reports/asap7/rcu/$(TOP_VARIANT)
TOP_TIMES := $(TOP)/stage_times.txt

# abstract and timing views of the bank partition, from its own flow
TOP_BANK_VIEWS ?= build/rcu_bank/views
TOP_BANK_FILES = $(addprefix $(TOP_BANK_VIEWS)/,rcu_bank.lef rcu_bank_slow.lib rcu_bank_fast.lib)

TOP_FLOORPLAN_HOOKS := $(addprefix flow/rcu/,outline.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl check_grid.tcl parasitics.tcl)
TOP_FLOW_ARGS = SDC_FILE=$(abspath $(TOP_SDC)) RCU_BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) FLOW_VARIANT=$(TOP_VARIANT)

.PHONY: top-synth top-floorplan top-place top-picture TOP_FORCE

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
top-place: $(TOP_REPORTS)/3_place_bank_paths.rpt $(TOP)/place.png
top-picture: $(TOP)/place.png $(TOP)/place_congestion.png

TOP_STAMPS = $(TOP)/stamps/$(TOP_VARIANT)
$(eval $(call top_stamp,$(TOP_STAMPS)/synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(shell $(SYNTHESIZER) --version)))
$(eval $(call top_stamp,$(TOP_STAMPS)/floorplan,$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS) $(TOP_BANK_FILES) tools/tools.mk,$(shell $(PLACER) --version),$(TOP_NETLIST)))

top_timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_TIMES); exit $$status

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	@mkdir -p $(@D)
	@$(call top_timed,top synth,$(call synthesize,rcu,$(@D),$(TOP_SDC),$(TOP_RTL)) > $(@D)/synth.log 2>&1)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@$(call top_timed,top floorplan,$(call orfs,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP)/orfs,$(TOP_FLOW_ARGS) do-yosys do-1_synth do-floorplan))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	@$(call top_timed,top place,$(call orfs,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP)/orfs,$(TOP_FLOW_ARGS) do-place))

# congestion, slow-corner paths and the paths to and from the bank pins, and a DEF of the placement
$(TOP_REPORTS)/3_place_bank_paths.rpt $(TOP_RESULTS)/3_place.def &: $(TOP_RESULTS)/3_place.odb flow/rcu/place_report.tcl
	@$(call top_timed,top place report,$(call orfs,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP)/orfs,$(TOP_FLOW_ARGS) \
	  RUN_SCRIPT=$(abspath flow/rcu/place_report.tcl) RUN_LOG_NAME_STEM=3_6_place_report run))

TOP_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_64x64.lef) $(abspath $(TOP_BANK_VIEWS)/rcu_bank.lef)

# picture of the placement and a map of horizontal congestion, drawn by OpenROAD from the DEF
$(TOP)/place.png $(TOP)/place_congestion.png &: $(TOP_RESULTS)/3_place.def flow/rcu/picture.tcl
	QT_QPA_PLATFORM=offscreen RCU_PICTURE_LEFS="$(TOP_PICTURE_LEFS)" RCU_PICTURE_DEF=$(abspath $<) \
	  RCU_PICTURE_PNG=$(abspath $(TOP)/place.png) RCU_CONGESTION_PNG=$(abspath $(TOP)/place_congestion.png) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/rcu/picture.tcl > $(TOP)/picture.log 2>&1

TOP_FORCE:
