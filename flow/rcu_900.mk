# The 900 MHz grade of the top: the top's RTL, the 800 MHz top's flow and hooks, the grade's
# constraints and the grade's bank, in a build folder of its own.
GRADE_TOP := build/rcu_900
GRADE_TOP_SDC := constraints/rcu_900_flow.sdc
GRADE_TOP_CONFIG := flow/rcu_900/config.mk
GRADE_TOP_NETLIST := $(GRADE_TOP)/synth/rcu.v
GRADE_TOP_RESULTS := $(GRADE_TOP)/orfs/results/asap7/rcu/base
GRADE_TOP_REPORTS := $(GRADE_TOP)/orfs/reports/asap7/rcu/base
GRADE_TOP_TIMES := $(GRADE_TOP)/stage_times.txt

# the grade's bank, from its own flow
GRADE_TOP_BANK_VIEWS ?= $(GRADE_BANK_VIEWS)
GRADE_TOP_BANK_GDS ?= $(GRADE_BANK)/final/rcu_bank.gds
GRADE_TOP_BANK_FILES = $(addprefix $(GRADE_TOP_BANK_VIEWS)/,rcu_bank.lef rcu_bank_slow.lib rcu_bank_fast.lib)
GRADE_TOP_ARGS = SDC_FILE=$(abspath $(GRADE_TOP_SDC)) RCU_BANK_VIEWS=$(abspath $(GRADE_TOP_BANK_VIEWS)) \
  RCU_BANK_GDS=$(abspath $(GRADE_TOP_BANK_GDS))
GRADE_TOP_FLOOR_HOOKS := $(TOP_FLOORPLAN_HOOKS) flow/rcu_900/pre_floorplan.tcl flow/rcu_900/post_pdn.tcl \
  flow/rcu_900/spares.tcl flow/spares.tcl

.PHONY: top-900-synth top-900-floorplan top-900-place top-900-cts top-900-grt top-900-route top-900-eco top-900-final

top-900-synth: $(GRADE_TOP_NETLIST)
top-900-floorplan: $(GRADE_TOP_RESULTS)/2_floorplan.odb
top-900-place: $(GRADE_TOP)/place.def $(GRADE_TOP_REPORTS)/3_place_bank_paths.rpt $(GRADE_TOP)/place.png
top-900-cts: $(GRADE_TOP_RESULTS)/4_cts.odb
top-900-grt: $(GRADE_TOP_RESULTS)/5_1_grt.odb
top-900-route: $(GRADE_TOP_RESULTS)/5_3_fillcell.odb
top-900-eco: $(GRADE_TOP_RESULTS)/5_4_eco.odb
top-900-final: $(GRADE_TOP)/final/rcu.def $(GRADE_TOP)/final/rcu.gds $(GRADE_TOP)/route.png $(GRADE_TOP)/spares.png

$(eval $(call top_stamp,$(GRADE_TOP)/stamps/synth,$(TOP_RTL) $(GRADE_TOP_SDC) tools/synth.tcl,$(shell $(SYNTHESIZER) --version)))
$(eval $(call top_stamp,$(GRADE_TOP)/stamps/floorplan,$(GRADE_TOP_NETLIST) $(GRADE_TOP_SDC) $(TOP_CONFIG) $(GRADE_TOP_CONFIG) $(GRADE_TOP_FLOOR_HOOKS) $(GRADE_TOP_BANK_FILES) tools/tools.mk,$(shell $(PLACER) --version),$(GRADE_TOP_NETLIST)))
$(eval $(call top_stamp,$(GRADE_TOP)/stamps/place,$(GRADE_TOP)/stamps/floorplan $(TOP_PLACE_HOOKS),,$(GRADE_TOP_RESULTS)/2_floorplan.odb))
$(eval $(call top_stamp,$(GRADE_TOP)/stamps/cts,$(GRADE_TOP)/stamps/place $(TOP_CTS_HOOKS),,$(GRADE_TOP_RESULTS)/3_place.odb))
$(eval $(call top_stamp,$(GRADE_TOP)/stamps/grt,$(GRADE_TOP)/stamps/cts $(TOP_GRT_HOOKS) flow/rcu_900/pre_global_route.tcl,,$(GRADE_TOP_RESULTS)/4_cts.odb))
$(eval $(call top_stamp,$(GRADE_TOP)/stamps/route,$(GRADE_TOP)/stamps/grt $(TOP_ROUTE_HOOKS),,$(GRADE_TOP_RESULTS)/5_1_grt.odb))
$(eval $(call top_stamp,$(GRADE_TOP)/stamps/eco,$(GRADE_TOP)/stamps/route $(TOP_ECO_HOOKS),,$(GRADE_TOP_RESULTS)/5_3_fillcell.odb))
$(eval $(call top_stamp,$(GRADE_TOP)/stamps/final,$(GRADE_TOP)/stamps/eco $(TOP_FINAL_HOOKS) $(GRADE_TOP_BANK_GDS),,$(GRADE_TOP_RESULTS)/5_4_eco.odb))

grade_top_timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(GRADE_TOP_TIMES); exit $$status
grade_top_orfs = $(call orfs,$(GRADE_TOP_CONFIG),$(GRADE_TOP_NETLIST),$(GRADE_TOP)/orfs,$(GRADE_TOP_ARGS) $(1))

$(GRADE_TOP_NETLIST): $(GRADE_TOP)/stamps/synth
	@mkdir -p $(@D)
	@$(call grade_top_timed,synth,$(call synthesize,rcu,$(@D),$(GRADE_TOP_SDC),$(TOP_RTL)) > $(@D)/synth.log 2>&1)

$(GRADE_TOP_RESULTS)/2_floorplan.odb: $(GRADE_TOP)/stamps/floorplan
	@$(call grade_top_timed,floorplan,$(call grade_top_orfs,do-yosys do-1_synth do-floorplan))

$(GRADE_TOP_RESULTS)/3_place.odb: $(GRADE_TOP)/stamps/place
	@$(call grade_top_timed,place,$(call grade_top_orfs,do-place))

$(GRADE_TOP_RESULTS)/4_cts.odb: $(GRADE_TOP)/stamps/cts
	@$(call grade_top_timed,cts,$(call grade_top_orfs,do-cts))

$(GRADE_TOP_RESULTS)/5_1_grt.odb: $(GRADE_TOP)/stamps/grt
	@$(call grade_top_timed,global route,$(call grade_top_orfs,do-5_1_grt))

$(GRADE_TOP_RESULTS)/5_3_fillcell.odb: $(GRADE_TOP)/stamps/route
	@$(call grade_top_timed,detailed route,$(call grade_top_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

$(GRADE_TOP_RESULTS)/5_4_eco.odb: $(GRADE_TOP)/stamps/eco
	@$(call grade_top_timed,eco,$(call grade_top_orfs,RUN_SCRIPT=$(abspath flow/rcu/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run))
	cp $(GRADE_TOP_RESULTS)/5_4_eco.odb $(GRADE_TOP_RESULTS)/5_route.odb
	cp $(GRADE_TOP_RESULTS)/5_4_eco.sdc $(GRADE_TOP_RESULTS)/5_route.sdc

$(GRADE_TOP_RESULTS)/6_final.odb: $(GRADE_TOP)/stamps/final
	@$(call grade_top_timed,final,$(call grade_top_orfs,do-finish do-gds))

$(GRADE_TOP)/place.def: $(GRADE_TOP_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	@$(call write_def,$<,$@)

$(GRADE_TOP_REPORTS)/3_place_bank_paths.rpt: $(GRADE_TOP_RESULTS)/3_place.odb flow/rcu/place_report.tcl
	@$(call grade_top_timed,place report,$(call grade_top_orfs,RUN_SCRIPT=$(abspath flow/rcu/place_report.tcl) \
	  RUN_LOG_NAME_STEM=3_6_place_report run))

$(GRADE_TOP)/final/rcu.def $(GRADE_TOP)/final/rcu.gds &: $(GRADE_TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(GRADE_TOP_RESULTS)/6_final.def $(GRADE_TOP)/final/rcu.def
	cp $(GRADE_TOP_RESULTS)/6_final.gds $(GRADE_TOP)/final/rcu.gds

# pictures, as for the 800 MHz top
GRADE_TOP_PICTURE_LEFS = $(filter-out %/rcu_bank.lef,$(TOP_PICTURE_LEFS)) $(abspath $(GRADE_TOP_BANK_VIEWS)/rcu_bank.lef)
grade_top_picture = QT_QPA_PLATFORM=offscreen RCU_PICTURE_LEFS="$(GRADE_TOP_PICTURE_LEFS)" RCU_PICTURE_DEF=$(abspath $(1)) \
  RCU_PICTURE_PNG=$(abspath $(2)) $(3) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/rcu/picture.tcl

$(GRADE_TOP)/place.png $(GRADE_TOP)/place_congestion.png &: $(GRADE_TOP)/place.def flow/rcu/picture.tcl
	$(call grade_top_picture,$<,$(GRADE_TOP)/place.png,RCU_CONGESTION_PNG=$(abspath $(GRADE_TOP)/place_congestion.png)) \
	  > $(GRADE_TOP)/picture.log 2>&1

$(GRADE_TOP)/route.png: $(GRADE_TOP)/final/rcu.def flow/rcu/picture.tcl
	$(call grade_top_picture,$<,$@,) > $(GRADE_TOP)/route_picture.log 2>&1

# worst slack of the named path groups of the grade's top at each stage of the layout
.PHONY: top-900-paths
GRADE_TOP_PATH_STAGES := 3_place 4_cts 5_1_grt 6_final

top-900-paths: $(GRADE_TOP)/path_groups.txt

$(GRADE_TOP)/path_groups.txt: $(addprefix $(GRADE_TOP_RESULTS)/,$(addsuffix .odb,$(GRADE_TOP_PATH_STAGES))) flow/rcu_900/path_groups.tcl flow/stage_paths.tcl
	@rm -f $@.new
	@for stage in $(GRADE_TOP_PATH_STAGES); do \
	  $(call grade_top_orfs,RUN_SCRIPT=$(abspath flow/rcu_900/path_groups.tcl) RUN_LOG_NAME_STEM=paths_$$stage PATH_STAGE=$$stage run) \
	    > $(GRADE_TOP)/paths_$$stage.log 2>&1 || { tail -5 $(GRADE_TOP)/paths_$$stage.log; exit 1; }; \
	  sed -n '/^stage /,/^whole top, hold/p' $(GRADE_TOP)/paths_$$stage.log | grep -v '^\[' >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

# the placed top with its spare groups marked, and crosses on the gcell edges that the global
# route's last report, after the repairs, leaves over the adjusted capacity
$(GRADE_TOP)/overflow.txt: $(GRADE_TOP_RESULTS)/5_1_grt.odb
	sed -n 's/.*bbox = (\([0-9.]*\), \([0-9.]*\)) - (\([0-9.]*\), \([0-9.]*\)).*/\1 \2 \3 \4/p' \
	  $(GRADE_TOP_REPORTS)/congestion_post_recover_power.rpt | awk '{ printf "%.2f %.2f\n", ($$1 + $$3) / 2, ($$2 + $$4) / 2 }' > $@

spare_picture = QT_QPA_PLATFORM=offscreen RCU_PICTURE_LEFS="$(GRADE_TOP_PICTURE_LEFS)" RCU_PICTURE_DEF=$(abspath $(1)) \
  RCU_PICTURE_PNG=$(abspath $(2)) $(3) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/rcu_900/picture_spares.tcl

$(GRADE_TOP)/spares.png: $(GRADE_TOP)/place.def $(GRADE_TOP)/overflow.txt flow/rcu_900/picture_spares.tcl
	$(call spare_picture,$<,$@,RCU_PICTURE_USED= RCU_PICTURE_MARKS=$(abspath $(GRADE_TOP)/overflow.txt)) \
	  > $(GRADE_TOP)/spares_picture.log 2>&1
