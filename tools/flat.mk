PLACER ?= laypnr

FLAT := build/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= 4

# a grade's constraints of each mode and budgets of single pin groups; empty for release 1.0's
FLAT_SDC_func ?=
FLAT_SDC_shift ?=
FLAT_GROUP_BUDGETS_func ?=
# the bank's shift budget on scan_en and scan_in, which the top's spine delays
FLAT_GROUP_BUDGETS_shift ?= input/scan_en 6250 input/scan_in 6250

# final netlists and extracted parasitics, as each level's sign-off run wrote them
FLAT_TOP_SIGNOFF ?= build/signoff/rcu
FLAT_BANK_SIGNOFF ?= build/signoff/rcu_bank

.PHONY: flat-timing

# Flat timing of the top and its four banks, one session for each mode and corner. Every
# session runs, and the target fails if any of them failed.
flat-timing: scripts/flat_timing.tcl
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  case $$corner in slow) tag=SS ;; fast) tag=FF ;; *) tag=TT ;; esac; \
	  reports=$(FLAT)/$${mode}_$$corner; mkdir -p $$reports; \
	  MODE=$$mode CORNER=$$corner REPORTS=$$reports \
	  SDC_func='$(FLAT_SDC_func)' SDC_shift='$(FLAT_SDC_shift)' GROUP_BUDGETS_func='$(FLAT_GROUP_BUDGETS_func)' \
	  GROUP_BUDGETS_shift='$(FLAT_GROUP_BUDGETS_shift)' \
	  TOP_NETLIST=$${TOP_NETLIST:-$(FLAT_TOP_SIGNOFF)/layout/final.v} \
	  TOP_SPEF=$${TOP_SPEF:-$(FLAT_TOP_SIGNOFF)/parasitics/$$tag.spef} \
	  BANK_NETLIST=$${BANK_NETLIST:-$(FLAT_BANK_SIGNOFF)/layout/final.v} \
	  BANK_SPEF=$${BANK_SPEF:-$(FLAT_BANK_SIGNOFF)/parasitics/$$tag.spef} \
	  $(PLACER) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$reports/flat.log 2>&1 || status=1; \
	  tail -n 1 $$reports/flat.log | grep '^flat timing' || { echo "flat timing $$mode $$corner: FAIL, see $$reports/flat.log"; status=1; }; \
	done; done; \
	exit $$status
