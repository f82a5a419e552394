# The register port change of release 1.2, made in metal only on the grade's signed-off top.
METAL := build/metal
METAL_RTL_PATCH := metal/rtl.patch
METAL_TB_PATCH := metal/tb.patch
METAL_MODEL_PATCH := metal/model.patch

.PHONY: metal-rtl metal-tb metal-model test-metal-model

metal-rtl: $(METAL)/stamps/rtl
metal-tb: $(METAL)/stamps/tb
metal-model: $(METAL)/stamps/model

# patched copies of rtl/ and tb/
# The whole rtl/ is copied, because the changed top's sign-off reads the banks' sources from it too.
$(eval $(call stamp,$(METAL)/stamps/rtl_sources,$(wildcard rtl/*.sv) $(METAL_RTL_PATCH),))
$(eval $(call stamp,$(METAL)/stamps/tb_sources,$(wildcard tb/*) $(METAL_TB_PATCH),))
$(eval $(call stamp,$(METAL)/stamps/model_sources,$(wildcard model/*.py) $(METAL_MODEL_PATCH),))

$(METAL)/stamps/rtl: $(METAL)/stamps/rtl_sources
	rm -rf $(METAL)/rtl
	cp -r rtl $(METAL)/rtl
	cd $(METAL) && patch -p1 --quiet --no-backup-if-mismatch < $(abspath $(METAL_RTL_PATCH))
	touch $@

$(METAL)/stamps/tb: $(METAL)/stamps/tb_sources
	rm -rf $(METAL)/tb
	cp -r tb $(METAL)/tb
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
metal-final: $(METAL_TOP)/final/rcu.def $(METAL_TOP)/final/rcu.gds $(METAL_TOP)/final/rcu.v metal-pictures

$(METAL_PLAN): $(GRADE_TOP_RESULTS)/6_final.v $(METAL_NETLIST) $(GRADE_BANK_VIEWS)/rcu_bank_slow.lib \
  flow/rcu_900_metal/find_change.py $(GRADE_TOP_CONFIG)
	@mkdir -p $(@D)
	python3 flow/rcu_900_metal/find_change.py --routed $(GRADE_TOP_RESULTS)/6_final.v --patched $(METAL_NETLIST) \
	  --liberty $(METAL_LIBERTY) --spares $(METAL_SPARES) --out $@.new > $(METAL_TOP)/change.log 2>&1 \
	  || { cat $(METAL_TOP)/change.log; exit 1; }
	@cat $(METAL_TOP)/change.log
	@mv $@.new $@

# A try whose routes moved other nets, which the bound on rerouted nets would count, is made again
# from the signed-off database with the next nearest spare of the kind.
METAL_TRIES := 1 2 3 4

# The signed-off database is read as it stands, by its absolute path, so that its own rules are
# never asked to rebuild it from here.
METAL_START := $(abspath $(GRADE_TOP_RESULTS))
metal_orfs = $(call orfs,$(GRADE_TOP_CONFIG),$(GRADE_TOP_NETLIST),$(METAL_TOP)/orfs,$(GRADE_TOP_ARGS) $(1))

$(METAL_RESULTS)/5_route.odb: $(METAL_PLAN) $(METAL_START)/6_final.odb $(METAL_START)/6_final.sdc flow/rcu_900_metal/metal_eco.tcl
	@mkdir -p $(METAL_TOP)
	@rm -f $(METAL_TOP)/skipped.txt $(METAL_TOP)/metal_try*.log
	@for try in $(METAL_TRIES); do \
	  $(call metal_orfs,RUN_SCRIPT=$(abspath flow/rcu_900_metal/metal_eco.tcl) RUN_LOG_NAME_STEM=5_4_metal \
	    METAL_START_ODB=$(METAL_START)/6_final.odb METAL_START_SDC=$(METAL_START)/6_final.sdc \
	    METAL_PLAN=$(abspath $(METAL_PLAN)) METAL_SKIP="$$(cat $(METAL_TOP)/skipped.txt 2>/dev/null)" run) \
	    > $(METAL_TOP)/metal.log 2>&1 || { tail -20 $(METAL_TOP)/metal.log; exit 1; }; \
	  cp $(METAL_TOP)/metal.log $(METAL_TOP)/metal_try$$try.log; \
	  grep -h 'FLW-096[35]' $(METAL_TOP)/metal.log; \
	  grep -q '(pins unchanged)' $(METAL_REPORTS)/5_4_metal_changes.txt || exit 0; \
	  echo "try $$try: the router moved other nets, see $(METAL_REPORTS)/5_4_metal_changes.txt"; \
	  sed -n 's/^spares used: //p' $(METAL_REPORTS)/5_4_metal_changes.txt >> $(METAL_TOP)/skipped.txt; \
	done; \
	echo "no spare of $(words $(METAL_TRIES)) tries routed without moving other nets"; rm -f $@; exit 1

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/5_route.odb
	@$(call metal_orfs,do-finish do-gds) > $(METAL_TOP)/final.log 2>&1 || { tail -20 $(METAL_TOP)/final.log; exit 1; }

$(METAL_TOP)/final/rcu.def $(METAL_TOP)/final/rcu.gds $(METAL_TOP)/final/rcu.v &: $(METAL_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	$(foreach kind,def gds v,cp $(METAL_RESULTS)/6_final.$(kind) $(METAL_TOP)/final/rcu.$(kind);)

# Assembly GDS before and after the change, both with the grade bank's own GDS, and their XOR: the
# change may differ only on metal and via layers, and only outside the bank outlines.
METAL_FLAT := $(METAL_TOP)/flat
METAL_XOR_LAYERS := (M[1-9]|V[1-8]) .*
FLAT_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
METAL_FLAT_INPUTS := $(abspath $(GRADE_TOP)/final/rcu.gds $(GRADE_TOP)/final/rcu.def $(METAL_TOP)/final/rcu.gds \
  $(GRADE_BANK)/final/rcu_bank.gds $(GRADE_BANK)/final/rcu_bank.def $(GRADE_BANK_VIEWS)/rcu_bank.lef)

.PHONY: metal-xor
metal-xor: $(METAL_FLAT)/xor.txt

$(METAL_FLAT)/rcu_900.gds: $(abspath $(GRADE_TOP)/final/rcu.gds $(GRADE_BANK)/final/rcu_bank.gds) scripts/flat_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/flat_gds.py --top $(word 1,$^) --bank $(word 2,$^) --out $@ > $(@:.gds=.log) 2>&1 \
	  || { cat $(@:.gds=.log); rm -f $@; exit 1; }

$(METAL_FLAT)/rcu_900-metal.gds: $(abspath $(METAL_TOP)/final/rcu.gds $(GRADE_BANK)/final/rcu_bank.gds) scripts/flat_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/flat_gds.py --top $(word 1,$^) --bank $(word 2,$^) --out $@ > $(@:.gds=.log) 2>&1 \
	  || { cat $(@:.gds=.log); rm -f $@; exit 1; }

# A failed XOR leaves its report as xor.txt.new and no xor.txt.
$(METAL_FLAT)/xor.txt: $(METAL_FLAT)/rcu_900.gds $(METAL_FLAT)/rcu_900-metal.gds $(METAL_FLAT_INPUTS) scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py --top-def $(abspath $(GRADE_TOP)/final/rcu.def) \
	  --bank-lef $(abspath $(GRADE_BANK_VIEWS)/rcu_bank.lef) --bank-def $(abspath $(GRADE_BANK)/final/rcu_bank.def) \
	  --layers $(FLAT_LAYERS) --outside-on '$(METAL_XOR_LAYERS)' --diff-gds $(METAL_FLAT)/xor.gds \
	  --report $@.new $(METAL_FLAT)/rcu_900.gds $(METAL_FLAT)/rcu_900-metal.gds
	@mv $@.new $@

# own checks of the changed top, with the grade's bank and budgets
METAL_SIM := build/sim_metal
METAL_USED = $(shell sed -n 's/^spares used: //p' $(METAL_REPORTS)/5_4_metal_changes.txt)

.PHONY: own-checks-metal
own-checks-metal: metal-rtl
	sha256sum --check build/signoff/rcu_900_files.sha256
	python3 scripts/check_floorplan.py --level rcu --def $(METAL_TOP)/final/rcu.def --config $(GRADE_TOP_CONFIG)
	test -n "$(METAL_USED)"
	python3 scripts/check_spares.py --def $(METAL_TOP)/final/rcu.def --config $(GRADE_TOP_CONFIG) $(addprefix --used ,$(METAL_USED))
	python3 scripts/vt_share.py $(GRADE_BANK)/final/rcu_bank.def $(METAL_TOP)/final/rcu.def
	$(MAKE) metal-equiv
	$(MAKE) flat-timing FLAT=build/flat_metal FLAT_BANK_SIGNOFF=build/signoff/rcu_bank_900 FLAT_TOP_SIGNOFF=build/signoff/rcu_900-metal \
	  FLAT_SDC_func=constraints/rcu_900_func.sdc 'FLAT_GROUP_BUDGETS_func=output/scan_out 790'
	$(MAKE) xcheck-netlist SIM=$(METAL_SIM) XCHECK_TOP_NETLIST=$(METAL_TOP)/final/rcu.v XCHECK_BANK_NETLIST=$(GRADE_BANK_NETLIST)
	$(MAKE) scan-shift SIM=$(METAL_SIM) SCAN_BANK_PLACED=$(abspath $(GRADE_BANK_RESULTS)/3_place.odb) \
	  SCAN_BANK_DEF=$(GRADE_BANK)/place.def SCAN_TOP_PLACED=$(abspath $(METAL_RESULTS)/6_final.odb) \
	  SCAN_TOP_DEF=$(METAL_TOP)/final/rcu.def SCAN_TOP_CONFIG=$(GRADE_TOP_CONFIG)
	$(MAKE) metal-xor

# hand-off views after the change, in a list of their own
METAL_HANDOFF := $(GRADE_HANDOFF)/rcu_900-metal
METAL_HANDOFF_INPUTS :=
METAL_HANDOFF_FILES :=

define metal_handoff_copy
$(METAL_HANDOFF)/$(1): $(abspath $(2))
	@mkdir -p $$(@D)
	cp $(abspath $(2)) $$@
METAL_HANDOFF_INPUTS += $(abspath $(2))
METAL_HANDOFF_FILES += $(METAL_HANDOFF)/$(1)
endef

$(eval $(call metal_handoff_copy,rcu.gds,$(METAL_TOP)/final/rcu.gds))
$(eval $(call metal_handoff_copy,rcu.v,$(METAL_TOP)/final/rcu.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call metal_handoff_copy,rcu_$(corner).spef,$(HANDOFF_SIGNOFF)/rcu_900-metal/parasitics/$(HANDOFF_SPEF_$(corner)).spef)))
$(eval $(call metal_handoff_copy,rcu_func.sdc,constraints/rcu_900_func.sdc))
$(eval $(call metal_handoff_copy,rcu_shift.sdc,constraints/rcu_shift.sdc))

METAL_VIEW_INPUTS := $(abspath $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.spef \
  $(addprefix $(GRADE_BANK_VIEWS)/,rcu_bank.lef rcu_bank_slow.lib rcu_bank_typical.lib rcu_bank_fast.lib))
METAL_VIEW_FILES := $(addprefix $(METAL_HANDOFF)/,rcu.lef rcu_slow.lib rcu_typical.lib rcu_fast.lib)
METAL_HANDOFF_INPUTS += $(METAL_VIEW_INPUTS)
METAL_HANDOFF_FILES += $(METAL_VIEW_FILES)

$(METAL_VIEW_FILES) &: $(METAL_VIEW_INPUTS) flow/rcu/views.tcl constraints/rcu_900_views.sdc
	@mkdir -p $(METAL_HANDOFF)
	@start=$$(date +%s); for corner in $(HANDOFF_CORNERS); do \
	  $(call orfs,$(GRADE_TOP_CONFIG),$(GRADE_TOP_NETLIST),$(METAL_TOP)/views,RUN_SCRIPT=$(abspath flow/rcu/views.tcl) \
	    RCU_BANK_VIEWS=$(abspath $(GRADE_BANK_VIEWS)) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(RCU_FIFO_LIB) $(abspath $(GRADE_BANK_VIEWS))/rcu_bank_typical.lib' \
	    VIEW_ODB=$(abspath $(METAL_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(METAL_RESULTS)/6_final.spef) \
	    VIEW_SDC=$(abspath constraints/rcu_900_views.sdc) VIEW_DIR=$(abspath $(METAL_HANDOFF)) \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner run) > $(METAL_HANDOFF)/views_$$corner.log 2>&1 \
	    || { tail -20 $(METAL_HANDOFF)/views_$$corner.log; exit 1; }; \
	done; echo "rcu_900-metal views $$(( $$(date +%s) - start )) s"

$(METAL_HANDOFF)/SHA256SUMS: FORCE
	@cd $(@D) && sha256sum $(sort $(notdir $(METAL_HANDOFF_FILES))) > SHA256SUMS.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: handoff-metal handoff-metal-files
handoff-metal:
	@$(call check_inputs,handoff-metal,$(METAL_HANDOFF_INPUTS))
	@start=$$(date +%s); $(MAKE) --no-print-directory handoff-metal-files && $(MAKE) --no-print-directory $(METAL_HANDOFF)/SHA256SUMS \
	  && echo "handoff-metal $$(( $$(date +%s) - start )) s: $(words $(METAL_HANDOFF_FILES)) files in $(METAL_HANDOFF)"

handoff-metal-files: $(METAL_HANDOFF_FILES)

# pictures of the changed top: its layout, and its cells with the spare groups and the used gates
.PHONY: metal-pictures
metal-pictures: $(METAL_TOP)/route.png $(METAL_TOP)/spares.png

$(METAL_TOP)/route.png: $(METAL_TOP)/final/rcu.def flow/rcu/picture.tcl
	$(call grade_top_picture,$<,$@,) > $(METAL_TOP)/route_picture.log 2>&1

$(METAL_TOP)/spares.png: $(METAL_TOP)/final/rcu.def flow/rcu_900/picture_spares.tcl
	$(call spare_picture,$<,$@,RCU_PICTURE_USED="$(METAL_USED)") > $(METAL_TOP)/spares_picture.log 2>&1
