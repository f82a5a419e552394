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
