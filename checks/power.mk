# Power budget by unit and kind

POWER_RUN ?= $(BUILD)/signoff/xpic_l2_metal
POWER_OUT ?= $(BUILD)/power/$(notdir $(POWER_RUN))
# Every release's SRAMs, of which a netlist uses only its own
POWER_LIBERTY := $(KIT_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(addprefix $(KIT)/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_,512x16_c2_bm_bist_typ_1p20V_25C.lib 512x32_c2_bm_bist_typ_1p20V_25C.lib \
		512x64_c2_bm_bist_typ_1p20V_25C.lib)
LOAD_SHARE_DIR ?= $(BUILD)/power/load_share
LOAD_SHARE_TABLE ?=
POWER_SYNTHESIS ?=

.PHONY: power-budget load-share

# Sum a sign-off run's power by kind, unit and register group
# LOAD_SHARE_TABLE, the table that load-share writes, adds the planned
# recoveries, and POWER_SYNTHESIS, the run's synthesis netlist, the cells
# sized up since synthesis.
power-budget:
	$(PYTHON) checks/power_budget.py --run $(POWER_RUN) --liberty $(POWER_LIBERTY) --out $(POWER_OUT) \
		$(if $(LOAD_SHARE_TABLE),--shares $(LOAD_SHARE_TABLE)) $(if $(POWER_SYNTHESIS),--synthesis $(POWER_SYNTHESIS)) \
		--command "make power-budget POWER_RUN=$(POWER_RUN)$(if $(LOAD_SHARE_TABLE), LOAD_SHARE_TABLE=$(LOAD_SHARE_TABLE))$(if $(POWER_SYNTHESIS), POWER_SYNTHESIS=$(POWER_SYNTHESIS))"

# Count the loads of release 2.1's register groups at the workload
# The probes are bound into the released sources, which stay untouched. The
# window must be the stream that the run itself reports.
LOAD_SHARE_FROM_NS ?= 104163
LOAD_SHARE_TO_NS ?= 347723
LOAD_SHARE_GROUPS := 17
load-share: hold-src
	@mkdir -p $(LOAD_SHARE_DIR)/tests
	@ln -sfn $(abspath $(HOLD_SRC)/tests/cases) $(LOAD_SHARE_DIR)/tests/cases
	@printf '%s\n' $(abspath $(SIM_MODELS) $(HOLD_RTL) $(HOLD_SRC)/tb/xpic_tb.sv tests/activity/load_share.sv) > $(LOAD_SHARE_DIR)/sources.f
	$(call run_simulation,$(LOAD_SHARE_DIR),xpic_tb,,XPIC_LANES=2,+test=workload \
		+load_share_from_ns=$(LOAD_SHARE_FROM_NS) +load_share_to_ns=$(LOAD_SHARE_TO_NS),^BENCH PASS$$)
	@grep -qx "FIGURE stream_start_ns $(LOAD_SHARE_FROM_NS)" $(LOAD_SHARE_DIR)/sim.log && \
		grep -qx "FIGURE stream_end_ns $(LOAD_SHARE_TO_NS)" $(LOAD_SHARE_DIR)/sim.log || \
		{ echo "load-share: the run's stream is not $(LOAD_SHARE_FROM_NS) to $(LOAD_SHARE_TO_NS) ns"; exit 1; }
	@{ echo "# written by make load-share"; \
		echo "group,clock,bits,parts,cycles,loads,changes,window_cycles,window_loads,window_changes,load_pct,change_pct,window_load_pct,window_change_pct"; \
		grep "^LOAD_SHARE " $(LOAD_SHARE_DIR)/sim.log | cut -d' ' -f2- | tr ' ' ',' | sort; } > $(LOAD_SHARE_DIR)/load_share.csv
	@rows=`grep -c "^LOAD_SHARE " $(LOAD_SHARE_DIR)/sim.log`; [ $$rows -eq $(LOAD_SHARE_GROUPS) ] || \
		{ echo "load-share: $$rows groups counted, $(LOAD_SHARE_GROUPS) expected"; exit 1; }
	@echo "load-share: $(LOAD_SHARE_GROUPS) groups in $(LOAD_SHARE_DIR)/load_share.csv"
