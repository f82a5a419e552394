ECO := build/eco
ECO_BANK := build/rcu_bank_eco
ECO_RTL = $(patsubst rtl/%,$(ECO)/rtl/%,$(BANK_RTL))
ECO_SYNTH_NETLIST := $(ECO)/synth/rcu_bank.v
ECO_TB_PATCH := $(wildcard eco/tb.patch)
ECO_TIMES := $(ECO)/stage_times.txt

.PHONY: eco-rtl eco-tb eco-synth

eco-rtl: $(ECO)/stamps/rtl
eco-tb: $(ECO)/stamps/tb
eco-synth: $(ECO_SYNTH_NETLIST)

eco_timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_TIMES); exit $$status

# patched sources
# The whole rtl/ is copied, because the bench of the bank needs the top's sources beside it.
$(eval $(call stamp,$(ECO)/stamps/rtl_sources,$(wildcard rtl/*.sv) eco/rtl.patch,))
$(eval $(call stamp,$(ECO)/stamps/tb_sources,$(wildcard tb/*) $(ECO_TB_PATCH),$(if $(ECO_TB_PATCH),patched,unpatched)))

$(ECO)/stamps/rtl: $(ECO)/stamps/rtl_sources
	rm -rf $(ECO)/rtl
	cp -r rtl $(ECO)/rtl
	cd $(ECO) && patch -p1 --quiet --no-backup-if-mismatch < $(abspath eco/rtl.patch)
	touch $@

# The testbench's patch is applied where it exists. Without it the copy is the frozen testbench.
$(ECO)/stamps/tb: $(ECO)/stamps/tb_sources
	rm -rf $(ECO)/tb
	cp -r tb $(ECO)/tb
	$(if $(ECO_TB_PATCH),cd $(ECO) && patch -p1 --quiet --no-backup-if-mismatch < $(abspath $(ECO_TB_PATCH)))
	touch $@

# synthesis of the patched bank, with the frozen bank's script and constraints
$(eval $(call stamp,$(ECO)/stamps/synth,$(ECO_RTL) $(BANK_SDC) tools/synth.tcl,$(shell $(SYNTHESIZER) --version),$(ECO)/stamps/rtl))

$(ECO_SYNTH_NETLIST): $(ECO)/stamps/synth
	@mkdir -p $(@D)
	@$(call eco_timed,synth,$(call synthesize,rcu_bank,$(@D),$(BANK_SDC),$(ECO_RTL)) > $(@D)/synth.log 2>&1)

# ECO stage on the signed-off routed bank
# The signed-off database is read as it stands, by its absolute path, so that its own rules are
# never asked to rebuild it from here.
ECO_START := $(abspath $(BANK_RESULTS))
ECO_RESULTS := $(ECO_BANK)/orfs/results/asap7/rcu_bank/base
ECO_LAYOUT_NETLIST := $(ECO)/netlist/rcu_bank.v
ECO_SCRIPTS := $(addprefix flow/rcu_bank/,functional_eco.tcl report_timing.tcl utilization.tcl parasitics.tcl)

eco_orfs = $(call orfs,$(BANK_CONFIG),$(ECO_SYNTH_NETLIST),$(ECO_BANK)/orfs,$(1))
eco_lists = $(call eco_orfs,RUN_SCRIPT=$(abspath flow/rcu_bank/layout_lists.tcl) RUN_LOG_NAME_STEM=$(3) \
  ODB_FILE=$(1) CHAIN_FILE=$(abspath $(2))_chains.txt CLOCK_FILE=$(abspath $(2))_clocks.txt CLOCK_PORT=clk run)

.PHONY: eco eco-netlist eco-layout eco-final eco-views

eco: eco-tb eco-final eco-views
eco-netlist: $(ECO_LAYOUT_NETLIST)
eco-layout: $(ECO_RESULTS)/5_route.odb
eco-final: $(addprefix $(ECO_BANK)/final/rcu_bank.,def gds v sdc)

# scan chains and clock sinks of the signed-off layout
$(ECO)/layout/start_chains.txt $(ECO)/layout/start_clocks.txt &: $(ECO_START)/6_final.odb flow/rcu_bank/layout_lists.tcl
	@mkdir -p $(@D)
	@$(call eco_lists,$<,$(ECO)/layout/start,5_0_start_lists) > $(ECO)/layout/start_lists.log 2>&1

# the patched netlist with the layout's clock gates and scan chains
$(ECO_LAYOUT_NETLIST): $(ECO_SYNTH_NETLIST) $(ECO)/layout/start_chains.txt $(ECO)/layout/start_clocks.txt \
  flow/rcu_bank/eco_netlist.tcl flow/rcu_bank/scan_insert.tcl
	@mkdir -p $(@D)
	@$(call eco_timed,netlist,$(call eco_orfs,RUN_SCRIPT=$(abspath flow/rcu_bank/eco_netlist.tcl) RUN_LOG_NAME_STEM=5_0_eco_netlist \
	  ECO_SYNTH_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) ECO_LAYOUT_NETLIST=$(abspath $@) CLOCK_PORT=clk \
	  CHAIN_FILE=$(abspath $(ECO)/layout/start_chains.txt) CLOCK_FILE=$(abspath $(ECO)/layout/start_clocks.txt) run) \
	  > $(@D)/netlist.log 2>&1) || { tail -20 $(@D)/netlist.log; exit 1; }

# The ECO'd layout must keep every scan chain as it is. Clock sinks that changed their gate are
# listed in clock_changes.txt.
$(ECO_RESULTS)/5_route.odb: $(ECO_LAYOUT_NETLIST) $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(ECO_SCRIPTS) \
  $(ECO_TOOL_HOOKS) flow/rcu_bank/layout_lists.tcl
	@mkdir -p $(ECO_BANK)
	@$(call eco_timed,layout,$(call eco_orfs,RUN_SCRIPT=$(abspath flow/rcu_bank/functional_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_START_ODB=$(ECO_START)/6_final.odb ECO_START_SDC=$(ECO_START)/6_final.sdc \
	  ECO_LAYOUT_NETLIST=$(abspath $(ECO_LAYOUT_NETLIST)) $(ECO_TOOL_ARGS) run) > $(ECO_BANK)/eco.log 2>&1) \
	  || { tail -20 $(ECO_BANK)/eco.log; exit 1; }
	@$(call eco_lists,$(abspath $@),$(ECO_BANK)/eco,5_5_eco_lists) > $(ECO_BANK)/eco_lists.log 2>&1
	@cmp -s $(ECO)/layout/start_chains.txt $(ECO_BANK)/eco_chains.txt || { echo "FAIL: scan chains changed"; exit 1; }
	@diff $(ECO)/layout/start_clocks.txt $(ECO_BANK)/eco_clocks.txt > $(ECO_BANK)/clock_changes.txt || true
	@grep -h 'FLW-0993' $(ECO_BANK)/eco.log
	@echo "scan chains as signed off; clock list lines changed: $$(grep -c '^[<>]' $(ECO_BANK)/clock_changes.txt)"

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	@$(call eco_timed,final,$(call eco_orfs,do-finish do-gds) > $(ECO_BANK)/final.log 2>&1) \
	  || { tail -20 $(ECO_BANK)/final.log; exit 1; }

$(addprefix $(ECO_BANK)/final/rcu_bank.,def gds v sdc) &: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	$(foreach kind,def gds v sdc,cp $(ECO_RESULTS)/6_final.$(kind) $(ECO_BANK)/final/rcu_bank.$(kind);)

# timing views and abstract, one corner a session as for the signed-off bank; the abstract must
# keep the signed-off pins and outline
ECO_VIEWS := $(ECO_BANK)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/,rcu_bank.lef rcu_bank_slow.lib rcu_bank_typical.lib rcu_bank_fast.lib)

eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEW_FILES) &: $(ECO_RESULTS)/6_final.odb flow/rcu_bank/views.tcl constraints/rcu_bank_views.sdc
	@start=$$(date +%s); for corner in slow typical fast; do \
	  $(call eco_orfs,RUN_SCRIPT=$(abspath flow/rcu_bank/views.tcl) VIEW_STAGE=6_final \
	    VIEW_SDC=$(abspath constraints/rcu_bank_views.sdc) VIEW_DIR=$(abspath $(ECO_VIEWS)) \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=7_views_$$corner run) > $(ECO_BANK)/views_$$corner.log 2>&1 || exit 1; \
	done; echo "views $$(( $$(date +%s) - start )) s" >> $(ECO_TIMES)
	@diff <(sed -n '/^MACRO/,/^  OBS/p' $(BANK_VIEWS)/rcu_bank.lef) <(sed -n '/^MACRO/,/^  OBS/p' $(ECO_VIEWS)/rcu_bank.lef) \
	  > $(ECO_BANK)/lef_changes.txt || { echo "FAIL: abstract pins or outline differ from the signed-off bank's"; exit 1; }
