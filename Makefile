SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/rcu_bank.mk
include flow/rcu.mk
include flow/rcu_bank_900.mk
include flow/rcu_900.mk
include tools/equiv.mk
include tools/sim.mk
include tools/flat.mk
include flow/handoff.mk
include flow/handoff_900.mk
include flow/rcu_900_metal.mk

JOBS ?= 4
SIGNOFF := signoff run -j $(JOBS)

.PHONY: help ci test-model bench-rtl bench-bank bench-900 bench-metal early-bank early-top early-bank-900 early-top-900 \
  bank-900-equiv floorplan-check floorplan-check-900 spares-check-900 model

help:
	@echo "make ci          checks run on every landing"
	@echo "make model       Murphi models of the ordering rules"
	@echo "make bank-place  bank partition through placement"
	@echo "make signoff     both levels to GDS, sign-off, the own checks and the hand-off views"
	@echo "make handoff     hand-off views of both levels"
	@echo "make signoff-900 the 900 MHz grade: both levels to GDS, the metal-only change of its top, sign-off,"
	@echo "                 own checks and hand-off views"

# checks on every landing
# The bench runs go side by side. The flow's stages run one at a time, because its own make would
# start the stages of one call together under a parallel parent.
ci:
	$(MAKE) -j 4 test-model test-metal-model bench-rtl bench-bank bench-900 bench-metal
	$(MAKE) bank-place bank-equiv early-bank early-top floorplan-check xcheck
	$(MAKE) bank-900-place bank-900-equiv early-bank-900 early-top-900 floorplan-check-900
	$(MAKE) spares-check-900

test-model:
	python3 -m pytest -q model scripts

bench-rtl:
	$(SIGNOFF) signoff/rcu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rcu

bench-bank:
	$(SIGNOFF) signoff/rcu_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rcu_bank

# the 900 MHz grade: its bench at 1.111 ns, its bank through placement and both levels' constraints
bench-900:
	$(SIGNOFF) signoff/rcu_900.toml --only lock,design,bench --out build/signoff/ci_rcu_900

# the metal-only change's patched testbench on its patched RTL
bench-metal: metal-tb metal-rtl
	$(SIGNOFF) signoff/rcu_900-metal.toml --only lock,design,bench --out build/signoff/ci_rcu_900_metal

# the grade's bank and top placed with their spare groups; the top needs the bank to its views
spares-check-900:
	$(MAKE) bank-900-place
	python3 scripts/check_spares.py --level rcu_bank --def $(GRADE_BANK)/place.def --config $(GRADE_BANK_CONFIG)
	$(MAKE) bank-900-final bank-900-views
	$(MAKE) top-900-place
	python3 scripts/check_spares.py --def $(GRADE_TOP)/place.def --config $(GRADE_TOP_CONFIG)

early-bank-900: $(GRADE_BANK)/place.def
	$(SIGNOFF) signoff/rcu_bank_900.toml --early $(GRADE_BANK)/place.def --out build/signoff/early_rcu_bank_900

early-top-900: $(GRADE_TOP_NETLIST)
	$(SIGNOFF) signoff/rcu_900.toml --early $(GRADE_TOP_NETLIST) --out build/signoff/early_rcu_900

# the grade's placed bank against the RTL
bank-900-equiv: $(GRADE_BANK)/place.def
	$(MAKE) bank-equiv EQUIV_BANK=$(shell realpath -m build)/equiv/rcu_bank_900 \
	  EQUIV_BANK_PLACED=$(GRADE_BANK_RESULTS)/3_place.odb EQUIV_BANK_STAGES=$(GRADE_BANK)/synth/stages \
	  'BANK_RTL=$(GRADE_BANK_RTL)'

floorplan-check-900: $(GRADE_BANK)/place.def
	python3 scripts/check_floorplan.py --level rcu_bank --def $(GRADE_BANK)/place.def --config $(GRADE_BANK_CONFIG)

early-bank: $(BANK)/place.def
	$(SIGNOFF) signoff/rcu_bank.toml --early $(BANK)/place.def --out build/signoff/early_rcu_bank

early-top: $(TOP_NETLIST)
	$(SIGNOFF) signoff/rcu.toml --early $(TOP_NETLIST) --out build/signoff/early_rcu

floorplan-check: $(BANK)/place.def
	python3 scripts/check_floorplan.py --level rcu_bank --def $(BANK)/place.def --config flow/rcu_bank/config.mk

# ordering models, outside CI
model:
	bash model/murphi/run.sh

# every level from a clean checkout to GDS, then the sign-off command and the project's own checks;
# outside CI, about two hours
.PHONY: layouts signoff signoff-bank signoff-top own-checks

layouts:
	$(MAKE) bank-final bank-views bank-place
	$(MAKE) top-final top-place

signoff: layouts
	$(MAKE) signoff-bank
	$(MAKE) signoff-top
	$(MAKE) own-checks
	$(MAKE) handoff

# RECORD=--record renews runs/signoff.csv from the run
RECORD ?=

signoff-bank:
	$(SIGNOFF) signoff/rcu_bank.toml $(RECORD)

signoff-top:
	$(SIGNOFF) signoff/rcu.toml $(RECORD)

own-checks:
	python3 scripts/check_floorplan.py --level rcu_bank --def $(BANK)/place.def --config flow/rcu_bank/config.mk
	python3 scripts/check_floorplan.py --level rcu --def build/rcu/place.def --config flow/rcu/config.mk
	python3 scripts/vt_share.py $(BANK)/final/rcu_bank.def build/rcu/final/rcu.def
	$(MAKE) flat-timing xcheck xcheck-netlist scan-shift

# The 900 MHz grade beside release 1.0: both levels to GDS, the sign-off command on each, the own
# checks at the grade and its hand-off views, then the metal-only change of the top on its
# signed-off layout, with its own sign-off, checks and views. Outside CI.
.PHONY: layouts-900 signoff-900 signoff-bank-900 signoff-top-900 own-checks-900 signoff-metal signoff-top-metal

layouts-900:
	$(MAKE) bank-900-final bank-900-views bank-900-place
	$(MAKE) top-900-final top-900-place

signoff-900: layouts-900
	$(MAKE) signoff-bank-900
	$(MAKE) signoff-top-900
	$(MAKE) own-checks-900
	$(MAKE) handoff-900
	$(MAKE) signoff-metal

signoff-bank-900:
	$(SIGNOFF) signoff/rcu_bank_900.toml $(RECORD)

signoff-top-900:
	$(SIGNOFF) signoff/rcu_900.toml $(RECORD)
	sha256sum $(GRADE_TOP_SIGNED_FILES) > build/signoff/rcu_900_files.sha256

# the grade top's files that its signed-off run judged, which the metal-only change reads and keeps
GRADE_TOP_SIGNED_FILES := $(GRADE_TOP)/synth/rcu.v $(GRADE_TOP)/final/rcu.def $(GRADE_TOP)/final/rcu.gds \
  $(GRADE_TOP_RESULTS)/6_final.odb $(GRADE_TOP)/place.def

signoff-metal:
	$(MAKE) metal-final
	$(MAKE) signoff-top-metal
	$(MAKE) own-checks-metal
	$(MAKE) handoff-metal

signoff-top-metal: metal-rtl metal-tb metal-synth
	$(SIGNOFF) signoff/rcu_900-metal.toml $(RECORD)

GRADE_SIM := build/sim_900

own-checks-900:
	python3 scripts/check_floorplan.py --level rcu_bank --def $(GRADE_BANK)/place.def --config $(GRADE_BANK_CONFIG)
	python3 scripts/check_floorplan.py --level rcu --def $(GRADE_TOP)/place.def --config $(GRADE_TOP_CONFIG)
	python3 scripts/check_spares.py --level rcu_bank --def $(GRADE_BANK)/place.def --config $(GRADE_BANK_CONFIG)
	python3 scripts/check_spares.py --level rcu_bank --def $(GRADE_BANK)/final/rcu_bank.def --config $(GRADE_BANK_CONFIG)
	python3 scripts/check_spares.py --def $(GRADE_TOP)/place.def --config $(GRADE_TOP_CONFIG)
	python3 scripts/check_spares.py --def $(GRADE_TOP)/final/rcu.def --config $(GRADE_TOP_CONFIG)
	python3 scripts/vt_share.py $(GRADE_BANK)/final/rcu_bank.def $(GRADE_TOP)/final/rcu.def
	$(MAKE) flat-timing FLAT=build/flat_900 FLAT_BANK_SIGNOFF=build/signoff/rcu_bank_900 FLAT_TOP_SIGNOFF=build/signoff/rcu_900 \
	  FLAT_SDC_func=constraints/rcu_900_func.sdc 'FLAT_GROUP_BUDGETS_func=output/scan_out 790'
	$(MAKE) xcheck SIM=$(GRADE_SIM)
	$(MAKE) xcheck-netlist SIM=$(GRADE_SIM) XCHECK_TOP_NETLIST=$(GRADE_TOP_NETLIST) XCHECK_BANK_NETLIST=$(GRADE_BANK_NETLIST)
	$(MAKE) scan-shift SIM=$(GRADE_SIM) SCAN_BANK_PLACED=$(abspath $(GRADE_BANK_RESULTS)/3_place.odb) \
	  SCAN_BANK_DEF=$(GRADE_BANK)/place.def SCAN_TOP_PLACED=$(abspath $(GRADE_TOP_RESULTS)/3_place.odb) \
	  SCAN_TOP_DEF=$(GRADE_TOP)/place.def SCAN_TOP_CONFIG=$(GRADE_TOP_CONFIG)
