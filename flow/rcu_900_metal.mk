# The register port change of release 1.2, made in metal only on the grade's signed-off top.
METAL := build/metal
METAL_RTL_PATCH := metal/rtl.patch
METAL_TB_PATCH := metal/tb.patch
METAL_MODEL_PATCH := metal/model.patch

.PHONY: metal-rtl metal-tb metal-model test-metal-model

metal-rtl: $(METAL)/stamps/rtl
metal-tb: $(METAL)/stamps/tb
metal-model: $(METAL)/stamps/model

# patched sources, over the grade's copies
# Each stamp holds the hashes of the grade's own source stamp, so a change of release 1.0's sources
# or of the FP32 max patch reaches these copies too.
$(eval $(call stamp,$(METAL)/stamps/rtl_sources,$(ECO)/stamps/rtl_sources $(METAL_RTL_PATCH),,$(ECO)/stamps/rtl))
$(eval $(call stamp,$(METAL)/stamps/tb_sources,$(ECO)/stamps/tb_sources $(METAL_TB_PATCH),,$(ECO)/stamps/tb))
$(eval $(call stamp,$(METAL)/stamps/model_sources,$(wildcard model/*.py) $(METAL_MODEL_PATCH),))

$(METAL)/stamps/rtl: $(METAL)/stamps/rtl_sources
	rm -rf $(METAL)/rtl
	cp -r $(ECO)/rtl $(METAL)/rtl
	cd $(METAL) && patch -p1 --quiet --no-backup-if-mismatch < $(abspath $(METAL_RTL_PATCH))
	touch $@

$(METAL)/stamps/tb: $(METAL)/stamps/tb_sources
	rm -rf $(METAL)/tb
	cp -r $(ECO)/tb $(METAL)/tb
	cd $(METAL) && patch -p1 --quiet --no-backup-if-mismatch < $(abspath $(METAL_TB_PATCH))
	touch $@

$(METAL)/stamps/model: $(METAL)/stamps/model_sources
	rm -rf $(METAL)/model
	mkdir -p $(METAL)/model
	cp model/*.py $(METAL)/model
	mkdir -p $(METAL)/tests
	ln -sfn $(abspath tests/cases) $(METAL)/tests/cases
	cd $(METAL) && patch -p1 --quiet --no-backup-if-mismatch < $(abspath $(METAL_MODEL_PATCH))
	touch $@

test-metal-model: metal-model
	python3 -m pytest -q $(METAL)/model

# synthesis of the patched top, with the grade top's script and constraints
METAL_TOP_RTL = $(patsubst rtl/%,$(METAL)/rtl/%,$(TOP_RTL))
METAL_NETLIST := $(METAL)/synth/rcu.v

.PHONY: metal-synth
metal-synth: $(METAL_NETLIST)

$(eval $(call stamp,$(METAL)/stamps/synth,$(METAL)/stamps/rtl_sources $(GRADE_TOP_SDC) tools/synth.tcl,$(shell $(SYNTHESIZER) --version),$(METAL)/stamps/rtl))

$(METAL_NETLIST): $(METAL)/stamps/synth
	@mkdir -p $(@D)
	@$(call synthesize,rcu,$(@D),$(GRADE_TOP_SDC),$(METAL_TOP_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the change, found on the signed-off top's netlist: one spare gate in front of one pin
METAL_TOP := build/rcu_900_metal
METAL_RESULTS := $(METAL_TOP)/orfs/results/asap7/rcu/base
METAL_REPORTS := $(METAL_TOP)/orfs/reports/asap7/rcu/base
METAL_PLAN := $(METAL_TOP)/change.txt
METAL_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,$(foreach vt,RVT LVT SLVT,'asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*') \
  fakeregfile_64x64.lib) $(GRADE_BANK_VIEWS)/rcu_bank_slow.lib
METAL_SPARES = $(addsuffix _ASAP7_75t_R,$(shell sed -n 's/^export RCU_SPARE_CELLS *= *//p' $(GRADE_TOP_CONFIG)))

.PHONY: metal-plan metal-layout metal-final
metal-plan: $(METAL_PLAN)
metal-layout: $(METAL_RESULTS)/5_route.odb
metal-final: $(METAL_TOP)/final/rcu.def $(METAL_TOP)/final/rcu.gds $(METAL_TOP)/final/rcu.v

$(METAL_PLAN): $(GRADE_TOP_RESULTS)/6_final.v $(METAL_NETLIST) $(GRADE_BANK_VIEWS)/rcu_bank_slow.lib \
  flow/rcu_900_metal/find_change.py $(GRADE_TOP_CONFIG)
	@mkdir -p $(@D)
	python3 flow/rcu_900_metal/find_change.py --routed $(GRADE_TOP_RESULTS)/6_final.v --patched $(METAL_NETLIST) \
	  --liberty $(METAL_LIBERTY) --spares $(METAL_SPARES) --out $@.new > $(METAL_TOP)/change.log 2>&1 \
	  || { cat $(METAL_TOP)/change.log; exit 1; }
	@cat $(METAL_TOP)/change.log
	@mv $@.new $@

# The signed-off database is read as it stands, by its absolute path, so that its own rules are
# never asked to rebuild it from here.
METAL_START := $(abspath $(GRADE_TOP_RESULTS))
metal_orfs = $(call orfs,$(GRADE_TOP_CONFIG),$(GRADE_TOP_NETLIST),$(METAL_TOP)/orfs,$(GRADE_TOP_ARGS) $(1))

$(METAL_RESULTS)/5_route.odb: $(METAL_PLAN) $(METAL_START)/6_final.odb $(METAL_START)/6_final.sdc flow/rcu_900_metal/metal_eco.tcl
	@mkdir -p $(METAL_TOP)
	@$(call metal_orfs,RUN_SCRIPT=$(abspath flow/rcu_900_metal/metal_eco.tcl) RUN_LOG_NAME_STEM=5_4_metal \
	  METAL_START_ODB=$(METAL_START)/6_final.odb METAL_START_SDC=$(METAL_START)/6_final.sdc \
	  METAL_PLAN=$(abspath $(METAL_PLAN)) run) > $(METAL_TOP)/metal.log 2>&1 || { tail -20 $(METAL_TOP)/metal.log; exit 1; }
	@grep -h 'FLW-096[35]' $(METAL_TOP)/metal.log

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/5_route.odb
	@$(call metal_orfs,do-finish do-gds) > $(METAL_TOP)/final.log 2>&1 || { tail -20 $(METAL_TOP)/final.log; exit 1; }

$(METAL_TOP)/final/rcu.def $(METAL_TOP)/final/rcu.gds $(METAL_TOP)/final/rcu.v &: $(METAL_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	$(foreach kind,def gds v,cp $(METAL_RESULTS)/6_final.$(kind) $(METAL_TOP)/final/rcu.$(kind);)
