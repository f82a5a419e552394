SYNTHESIZER := gatesyn
PLACER := $(shell command -v laypnr)
SIMULATOR := poppy
EQUIVALENCE := eqcheck

NUM_CORES ?= 4

tool-versions:
	@$(SYNTHESIZER) --version
	@$(PLACER) --version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE) --version

# $(call synthesize,TOP,FOLDER,SDC,SOURCES)
synthesize = NUM_CORES=$(NUM_CORES) $(SYNTHESIZER) tools/synth.tcl $(1) $(2) $(3) $(4)

# The longest search, for the least area at the clock. It also builds at the two shorter efforts and
# keeps the best, in about ten times the time.
# $(call synthesize_for_area,TOP,FOLDER,SDC,SOURCES)
synthesize_for_area = SYNTH_EFFORT=max $(call synthesize,$(1),$(2),$(3),$(4))

# The stock ORFS flow runs on the placer and starts from the synthesized netlist. Under NO_GUESS
# the placer stops where it drops or guesses, so that an SDC name matching nothing ends the run.
# $(call orfs,CONFIG,NETLIST,FOLDER,TARGETS)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(3)) \
  OPENROAD_EXE=$(PLACER) SYNTH_NETLIST_FILES=$(abspath $(2)) \
  NUM_CORES=$(NUM_CORES) PNR_SEED=1 NO_GUESS=1 $(4)

# $(call write_def,ODB,DEF)
write_def = ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) $(PLACER) -exit $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: tool-versions
