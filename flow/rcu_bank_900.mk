# The 900 MHz grade of the bank: the bank's RTL, the 800 MHz bank's flow and hooks, and the grade's
# constraints, in a build folder of its own.
GRADE_BANK := build/rcu_bank_900
GRADE_BANK_RTL = $(BANK_RTL)
GRADE_BANK_SDC := constraints/rcu_bank_900_flow.sdc
GRADE_BANK_CONFIG := flow/rcu_bank_900/config.mk
GRADE_BANK_NETLIST := $(GRADE_BANK)/synth/rcu_bank.v
GRADE_BANK_RESULTS := $(GRADE_BANK)/orfs/results/asap7/rcu_bank/base
GRADE_BANK_REPORTS := $(GRADE_BANK)/orfs/reports/asap7/rcu_bank/base
GRADE_BANK_TIMES := $(GRADE_BANK)/stage_times.txt
GRADE_BANK_FLOOR_HOOKS := $(FLOORPLAN_HOOKS) flow/rcu_bank_900/dont_use.tcl flow/rcu_bank_900/post_pdn.tcl \
  flow/rcu_bank_900/spares.tcl flow/spares.tcl
GRADE_BANK_PLACE_HOOKS := $(PLACE_HOOKS) flow/rcu_bank_900/recover_area.tcl

.PHONY: bank-900-synth bank-900-floorplan bank-900-place bank-900-cts bank-900-grt bank-900-route bank-900-eco \
  bank-900-final bank-900-views bank-900-pictures

bank-900-synth: $(GRADE_BANK_NETLIST)
bank-900-floorplan: $(GRADE_BANK_RESULTS)/2_floorplan.odb
bank-900-place: $(GRADE_BANK)/place.def
bank-900-cts: $(GRADE_BANK_RESULTS)/4_cts.odb
bank-900-grt: $(GRADE_BANK_RESULTS)/5_1_grt.odb
bank-900-route: $(GRADE_BANK_RESULTS)/5_3_fillcell.odb
bank-900-eco: $(GRADE_BANK_RESULTS)/5_route.odb
bank-900-final: $(GRADE_BANK)/final/rcu_bank.def $(GRADE_BANK)/final/rcu_bank.gds

# stamps by content, as for the 800 MHz bank
$(eval $(call stamp,$(GRADE_BANK)/stamps/synth,$(GRADE_BANK_RTL) $(GRADE_BANK_SDC) tools/synth.tcl tools/tools.mk,$(shell $(SYNTHESIZER) --version)))
$(eval $(call stamp,$(GRADE_BANK)/stamps/floorplan,$(GRADE_BANK_NETLIST) $(GRADE_BANK_SDC) $(BANK_CONFIG) $(GRADE_BANK_CONFIG) $(GRADE_BANK_FLOOR_HOOKS) tools/tools.mk,$(shell $(PLACER) --version),$(GRADE_BANK_NETLIST)))
$(eval $(call stamp,$(GRADE_BANK)/stamps/place,$(GRADE_BANK)/stamps/floorplan $(GRADE_BANK_PLACE_HOOKS),,$(GRADE_BANK_RESULTS)/2_floorplan.odb))
$(eval $(call stamp,$(GRADE_BANK)/stamps/cts,$(GRADE_BANK)/stamps/place $(CTS_HOOKS),,$(GRADE_BANK_RESULTS)/3_place.odb))
$(eval $(call stamp,$(GRADE_BANK)/stamps/grt,$(GRADE_BANK)/stamps/cts $(GRT_HOOKS),,$(GRADE_BANK_RESULTS)/4_cts.odb))
$(eval $(call stamp,$(GRADE_BANK)/stamps/route,$(GRADE_BANK)/stamps/grt,,$(GRADE_BANK_RESULTS)/5_1_grt.odb))
$(eval $(call stamp,$(GRADE_BANK)/stamps/eco,$(GRADE_BANK)/stamps/route $(ECO_HOOKS),,$(GRADE_BANK_RESULTS)/5_3_fillcell.odb))
$(eval $(call stamp,$(GRADE_BANK)/stamps/final,$(GRADE_BANK)/stamps/eco,,$(GRADE_BANK_RESULTS)/5_route.odb))

grade_bank_timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(GRADE_BANK_TIMES); exit $$status
grade_bank_orfs = $(call orfs,$(GRADE_BANK_CONFIG),$(GRADE_BANK_NETLIST),$(GRADE_BANK)/orfs,$(1))

$(GRADE_BANK_NETLIST): $(GRADE_BANK)/stamps/synth
	@mkdir -p $(@D)
	@$(call grade_bank_timed,synth,$(call synthesize_for_area,rcu_bank,$(@D),$(GRADE_BANK_SDC),$(GRADE_BANK_RTL)) > $(@D)/synth.log 2>&1)

$(GRADE_BANK_RESULTS)/2_floorplan.odb: $(GRADE_BANK)/stamps/floorplan
	@$(call grade_bank_timed,floorplan,$(call grade_bank_orfs,do-yosys do-1_synth do-floorplan))

$(GRADE_BANK_RESULTS)/3_place.odb: $(GRADE_BANK)/stamps/place
	@$(call grade_bank_timed,place,$(call grade_bank_orfs,do-place))

$(GRADE_BANK_RESULTS)/4_cts.odb: $(GRADE_BANK)/stamps/cts
	@$(call grade_bank_timed,cts,$(call grade_bank_orfs,do-cts))

$(GRADE_BANK_RESULTS)/5_1_grt.odb: $(GRADE_BANK)/stamps/grt
	@$(call grade_bank_timed,grt,$(call grade_bank_orfs,do-5_1_grt))

$(GRADE_BANK_RESULTS)/5_3_fillcell.odb: $(GRADE_BANK)/stamps/route
	@$(call grade_bank_timed,route,$(call grade_bank_orfs,do-5_2_route do-5_3_fillcell))

$(GRADE_BANK_RESULTS)/5_route.odb: $(GRADE_BANK)/stamps/eco
	@$(call grade_bank_timed,eco,$(call grade_bank_orfs,RUN_SCRIPT=$(abspath flow/rcu_bank/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run))

$(GRADE_BANK_RESULTS)/6_final.odb: $(GRADE_BANK)/stamps/final
	@$(call grade_bank_timed,final,$(call grade_bank_orfs,do-finish do-gds))

$(GRADE_BANK)/final/rcu_bank.def $(GRADE_BANK)/final/rcu_bank.gds &: $(GRADE_BANK_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(GRADE_BANK_RESULTS)/6_final.def $(GRADE_BANK)/final/rcu_bank.def
	cp $(GRADE_BANK_RESULTS)/6_final.gds $(GRADE_BANK)/final/rcu_bank.gds

$(GRADE_BANK)/place.def: $(GRADE_BANK_RESULTS)/3_place.odb
	@$(call write_def,$<,$@)

# pictures of the placement, the global route with its congestion map, and the final layout
$(GRADE_BANK)/grt.def: $(GRADE_BANK_RESULTS)/5_1_grt.odb
	@$(call write_def,$<,$@)

bank-900-pictures: $(GRADE_BANK)/place.png $(GRADE_BANK)/grt_congestion.png $(GRADE_BANK)/spares.png

$(GRADE_BANK)/place.png: $(GRADE_BANK)/place.def flow/rcu_bank/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -exit flow/rcu_bank/picture.tcl > $(GRADE_BANK)/place_picture.log 2>&1

$(GRADE_BANK)/grt.png $(GRADE_BANK)/grt_congestion.png &: $(GRADE_BANK)/grt.def flow/rcu_bank/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(GRADE_BANK)/grt.png CONGESTION_FILE=$(GRADE_BANK)/grt_congestion.png \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/rcu_bank/picture.tcl > $(GRADE_BANK)/grt_picture.log 2>&1

$(GRADE_BANK)/final.png: $(GRADE_BANK)/final/rcu_bank.def flow/rcu_bank/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -exit flow/rcu_bank/picture.tcl > $(GRADE_BANK)/final_picture.log 2>&1

# the placed bank with its spare groups marked, and crosses on the gcell edges that the global
# route's last report, after the repairs, leaves over the adjusted capacity
GRADE_BANK_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef)

$(GRADE_BANK)/overflow.txt: $(GRADE_BANK_RESULTS)/5_1_grt.odb
	sed -n 's/.*bbox = (\([0-9.]*\), \([0-9.]*\)) - (\([0-9.]*\), \([0-9.]*\)).*/\1 \2 \3 \4/p' \
	  $(GRADE_BANK_REPORTS)/congestion_post_recover_power.rpt | awk '{ printf "%.2f %.2f\n", ($$1 + $$3) / 2, ($$2 + $$4) / 2 }' > $@

$(GRADE_BANK)/spares.png: $(GRADE_BANK)/place.def $(GRADE_BANK)/overflow.txt flow/rcu_900/picture_spares.tcl
	QT_QPA_PLATFORM=offscreen RCU_PICTURE_LEFS="$(GRADE_BANK_PICTURE_LEFS)" RCU_PICTURE_DEF=$(abspath $<) \
	  RCU_PICTURE_PNG=$(abspath $@) RCU_PICTURE_USED= RCU_PICTURE_MARKS=$(abspath $(GRADE_BANK)/overflow.txt) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/rcu_900/picture_spares.tcl > $(GRADE_BANK)/spares_picture.log 2>&1

# timing views and abstract, one corner a session
GRADE_BANK_VIEWS := $(GRADE_BANK)/views
GRADE_BANK_VIEW_FILES := $(addprefix $(GRADE_BANK_VIEWS)/,rcu_bank.lef rcu_bank_slow.lib rcu_bank_typical.lib rcu_bank_fast.lib)

bank-900-views: $(GRADE_BANK_VIEW_FILES)

$(GRADE_BANK_VIEW_FILES) &: $(GRADE_BANK_RESULTS)/6_final.odb flow/rcu_bank/views.tcl constraints/rcu_bank_900_views.sdc
	@for corner in slow typical fast; do \
	  $(call grade_bank_orfs,RUN_SCRIPT=$(abspath flow/rcu_bank/views.tcl) VIEW_STAGE=6_final \
	    VIEW_SDC=$(abspath constraints/rcu_bank_900_views.sdc) VIEW_DIR=$(abspath $(GRADE_BANK_VIEWS)) \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=7_views_$$corner run) > $(GRADE_BANK)/views_$$corner.log 2>&1 || exit 1; \
	done

# worst slack of the lanes' stages and of the forwarding loop at each stage of the layout
.PHONY: bank-900-paths
GRADE_BANK_PATH_STAGES := 3_place 4_cts 5_1_grt 6_final

bank-900-paths: $(GRADE_BANK)/path_groups.txt

$(GRADE_BANK)/path_groups.txt: $(addprefix $(GRADE_BANK_RESULTS)/,$(addsuffix .odb,$(GRADE_BANK_PATH_STAGES))) flow/rcu_bank_900/path_groups.tcl flow/stage_paths.tcl
	@rm -f $@.new
	@for stage in $(GRADE_BANK_PATH_STAGES); do \
	  $(call grade_bank_orfs,RUN_SCRIPT=$(abspath flow/rcu_bank_900/path_groups.tcl) RUN_LOG_NAME_STEM=paths_$$stage PATH_STAGE=$$stage run) \
	    > $(GRADE_BANK)/paths_$$stage.log 2>&1 || { tail -5 $(GRADE_BANK)/paths_$$stage.log; exit 1; }; \
	  sed -n '/^stage /,/^whole bank/p' $(GRADE_BANK)/paths_$$stage.log | grep -v '^\[' >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

# cell area of the placed bank by unit and cell kind
.PHONY: bank-900-area

bank-900-area: $(GRADE_BANK)/area_by_unit.txt

$(GRADE_BANK)/area_by_unit.txt: $(GRADE_BANK_RESULTS)/3_place.odb flow/rcu_bank_900/area_by_unit.tcl
	@$(call grade_bank_orfs,RUN_SCRIPT=$(abspath flow/rcu_bank_900/area_by_unit.tcl) RUN_LOG_NAME_STEM=area_by_unit run) \
	  > $(GRADE_BANK)/area_by_unit.log 2>&1 || { tail -5 $(GRADE_BANK)/area_by_unit.log; exit 1; }
	@grep -P '^area\t' $(GRADE_BANK)/area_by_unit.log > $@
