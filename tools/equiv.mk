SYNTHESIZER ?= gatesyn
PLACER ?= laypnr
EQUIVALENCE ?= eqcheck

BANK ?= build/rcu_bank
BANK_RTL ?= $(sort $(wildcard rtl/rcu_bank*.sv)) rtl/rcu_fp32_add.sv rtl/rcu_sram_128x64.sv
BANK_RESULTS ?= $(BANK)/orfs/results/asap7/rcu_bank/base

# The checker refuses paths through a symbolic link, and build/ is one, so it runs in the real
# folder with its inputs one folder below.
EQUIV_BANK := $(shell realpath -m build)/equiv/rcu_bank
EQUIV_BANK_PLACED ?= $(BANK_RESULTS)/3_place.odb
EQUIV_BANK_STAGES ?= $(BANK)/synth/stages
EQUIV_BANK_SRAM := fakeregfile_128x64

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(EQUIV_LIB_DIR)/$(EQUIV_BANK_SRAM).lib

.PHONY: bank-equiv

# reference: the RTL as written, the SRAM a box, without the scan outputs
$(EQUIV_BANK)/in/ref.v: $(BANK_RTL) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTHESIZER) ref --top rcu_bank $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox $(EQUIV_BANK_SRAM) \
	  --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(BANK_RTL) > $(EQUIV_BANK)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_BANK)/ref.log; exit 1; }

# netlist of the placed and stitched bank, less its scan outputs
$(EQUIV_BANK)/in/netlist.v: $(EQUIV_BANK_PLACED) tools/equiv/write_netlist.tcl tools/equiv/drop_ports.py
	@mkdir -p $(@D)
	ODB_FILE=$(abspath $<) NETLIST_FILE=$(EQUIV_BANK)/placed.v \
	  $(PLACER) -threads 4 -exit tools/equiv/write_netlist.tcl > $(EQUIV_BANK)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_BANK)/netlist.log; exit 1; }
	python3 tools/equiv/drop_ports.py $(EQUIV_BANK)/placed.v $@ rcu_bank scan_out

comma := ,
space := $(subst ,, )
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

bank-equiv: $(EQUIV_BANK)/in/ref.v $(EQUIV_BANK)/in/netlist.v tools/equiv/rcu_bank.job
	rm -rf $(EQUIV_BANK)/in/stages
	cp -r $(EQUIV_BANK_STAGES) $(EQUIV_BANK)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/equiv/rcu_bank.job > $(EQUIV_BANK)/job.yaml
	@echo "cd $(EQUIV_BANK) && $(EQUIVALENCE) --config job.yaml"
	@cd $(EQUIV_BANK) && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict:' eqcheck.out || tail -20 eqcheck.out; \
	  if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT' eqcheck.out; then \
	    echo "FAIL: bank equivalence (exit $$status), see $(EQUIV_BANK)/eqcheck.out"; exit 1; fi; \
	  echo "PASS: bank equivalence"

# The grade top after its metal-only change against the patched RTL, with the banks and the FIFO
# SRAMs as boxes compared at their pins. Two clocks, so the rule on control inputs is off.
.PHONY: metal-equiv
EQUIV_METAL := $(shell realpath -m build)/equiv/rcu_900_metal
EQUIV_METAL_RTL ?= $(METAL_TOP_RTL)
EQUIV_METAL_ODB ?= build/rcu_900_metal/orfs/results/asap7/rcu/base/6_final.odb
EQUIV_METAL_STAGES ?= build/metal/synth/stages
EQUIV_TOP_LIBS := $(filter-out %/$(EQUIV_BANK_SRAM).lib,$(EQUIV_LIBS)) $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

$(EQUIV_METAL)/in/ref.v: build/metal/stamps/rtl tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTHESIZER) ref --top rcu $(addprefix --lib ,$(EQUIV_TOP_LIBS)) --blackbox rcu_bank --blackbox fakeregfile_64x64 \
	  --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(EQUIV_METAL_RTL) > $(EQUIV_METAL)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_METAL)/ref.log; exit 1; }

$(EQUIV_METAL)/in/netlist.v: $(EQUIV_METAL_ODB) tools/equiv/write_netlist.tcl tools/equiv/drop_ports.py
	@mkdir -p $(@D)
	ODB_FILE=$(abspath $<) NETLIST_FILE=$(EQUIV_METAL)/final.v \
	  $(PLACER) -threads 4 -exit tools/equiv/write_netlist.tcl > $(EQUIV_METAL)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_METAL)/netlist.log; exit 1; }
	python3 tools/equiv/drop_ports.py $(EQUIV_METAL)/final.v $@ rcu scan_out

metal-equiv: $(EQUIV_METAL)/in/ref.v $(EQUIV_METAL)/in/netlist.v tools/equiv/rcu_900_metal.job
	rm -rf $(EQUIV_METAL)/in/stages
	cp -r $(EQUIV_METAL_STAGES) $(EQUIV_METAL)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_TOP_LIBS),'$(lib)'))|" \
	  tools/equiv/rcu_900_metal.job > $(EQUIV_METAL)/job.yaml
	@echo "cd $(EQUIV_METAL) && $(EQUIVALENCE) --config job.yaml"
	@cd $(EQUIV_METAL) && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict:' eqcheck.out || tail -20 eqcheck.out; \
	  if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT' eqcheck.out; then \
	    echo "FAIL: metal change equivalence (exit $$status), see $(EQUIV_METAL)/eqcheck.out"; exit 1; fi; \
	  echo "PASS: metal change equivalence"
