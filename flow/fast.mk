# Release 2.3: the two-lane derivative at the faster speed grade
# Its sources are release 2.2's, with the speed patch in speed/ applied last.
# No wildcard of an earlier release reaches that folder, and no released
# layout is rebuilt from this copy. Every target of this Makefile runs on the
# release's folder as fast-TARGET, with the constraints in constraints/fast/.

FAST_RUN := $(BUILD)/xpic_l2_fast
FAST_SRC := $(FAST_RUN)/src
FAST_CONFIG := signoff/xpic_l2_fast.toml
FAST_PATCHES := $(LP_PATCHES) $(wildcard speed/rtl.patch speed/tb.patch)
FAST_RTL := $(addprefix $(FAST_SRC)/,$(sort $(wildcard rtl/*.v)))
FAST_SETTINGS := flow/settings_l2.tcl flow/settings_lp.tcl flow/settings_fast.tcl

# Synthesis
# The synthesis timer reads about 0.3 ns more slack than the routed layout
# keeps, and builds slow ripple adders wherever it believes that the clock is
# met, so the logic is built for a shorter core clock.
FAST_SYNTH_CLOCK_PERIOD := 6.6

# Settings for a make call that works on the release's folder
FAST_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 RUN_DIR=$(FAST_RUN) CHIP_LANES=2 RTL="$(FAST_RTL)" \
	CONSTRAINTS=constraints/fast SYNTH_CLOCK_PERIOD=$(FAST_SYNTH_CLOCK_PERIOD) CONFIG=$(FAST_CONFIG) VARIANT_SETTINGS=flow/settings_fast.tcl \
	FLOW_SCRIPTS="flow/common.tcl flow/settings.tcl $(FAST_SETTINGS)" SPARES=1 \
	BENCH_DESIGN=speed/design.json BENCH_TESTBENCH=$(FAST_SRC)/tb/xpic_tb.sv BENCH_CASES=$(FAST_SRC)/tests/cases \
	FUNCTION_OUT=$(BUILD)/signoff/fast_function EARLY_OUT=$(BUILD)/signoff/fast_early FAULT_DIR=$(FAST_RUN)/faults \
	RC_DIR=$(FAST_RUN)/parasitics_signoff SIGNOFF_OUT=$(BUILD)/signoff/xpic_l2_fast \
	FLOORPLAN_FAULT_ITEMS="macro_u_pilot0/u_macro chain_3 spare_reach" EQ_REGISTERS=free

.PHONY: fast-src

# Copy the released sources and apply the released patches, then the speed patch
fast-src: $(FAST_SRC)/applied

$(FAST_SRC)/inputs.sha256: FORCE
	$(call stamp,$(FAST_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(FAST_SRC)/applied: $(FAST_SRC)/inputs.sha256
	@rm -rf $(addprefix $(FAST_SRC)/,$(ECO_COPIED)) $@
	@cp -r $(ECO_COPIED) $(FAST_SRC)/
	@for patch in $(FAST_PATCHES); do \
		echo "fast-src: $$patch"; \
		patch -d $(FAST_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "fast-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "fast-src: patched copy in $(FAST_SRC)"

# Run any target on the release's folder
ifndef L2_FOLDER
fast-%: fast-src
	$(FAST_MAKE) $*
endif

# Timing budget of a routed layout at the faster clock
# The layout is timed with release 2.3's constraints on the sign-off's
# extraction, and every failing endpoint is grouped by class. The defaults
# are release 2.2's routed layout; timing-budget-fast gives release 2.3's.
BUDGET_DIR ?= $(BUILD)/timing_budget
BUDGET_LAYOUT ?= $(LP_RUN)/eco/xpic.odb
BUDGET_SPEF_DIR ?= $(LP_RUN)/parasitics_signoff/parasitics
BUDGET_TITLE ?= release 2.2's routed layout at 7.407 ns
BUDGET_CASES := func_slow shift_slow func_fast
.PHONY: timing-budget timing-budget-lp timing-budget-fast

# $(1) is the case, as MODE_CORNER
define budget_case
	@CHECK_TECH=$(abspath $(TECH)) CHECK_CORNER=$(lastword $(subst _, ,$(1))) CHECK_DB=$(abspath $(BUDGET_LAYOUT)) \
	CHECK_SPEF=$(abspath $(BUDGET_SPEF_DIR))/$(SIGNOFF_CORNER_$(lastword $(subst _, ,$(1)))).spef \
	CHECK_SDC=$(abspath constraints/fast)/$(firstword $(subst _, ,$(1))).sdc CHECK_SLACK_LIMIT=0 \
	CHECK_OUTPUT=$(abspath $(BUDGET_DIR))/setup_$(1).json CHECK_SRAM_OUTPUT=$(abspath $(BUDGET_DIR))/sram_$(1).json \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit checks/timing_budget.tcl > $(BUDGET_DIR)/$(1).log 2>&1 \
		|| { grep -h "^Error\|ERROR" $(BUDGET_DIR)/$(1).log | tail -5; echo "timing-budget: $(1) failed"; exit 1; }
	@grep -h "^timing budget" $(BUDGET_DIR)/$(1).log

endef

timing-budget: $(BUDGET_LAYOUT)
	@mkdir -p $(BUDGET_DIR)
	@for spef in $(SIGNOFF_CORNER_slow) $(SIGNOFF_CORNER_fast); do \
		[ -f $(BUDGET_SPEF_DIR)/$$spef.spef ] || { echo "timing-budget: no sign-off wires $(BUDGET_SPEF_DIR)/$$spef.spef"; exit 1; }; \
	done
	$(foreach case,$(BUDGET_CASES),$(call budget_case,$(case)))
	$(PYTHON) checks/timing_budget.py --title "$(BUDGET_TITLE)" \
		--mode func $(BUDGET_DIR)/setup_func_slow.json --mode shift $(BUDGET_DIR)/setup_shift_slow.json \
		--sram slow $(BUDGET_DIR)/sram_func_slow.json --sram fast $(BUDGET_DIR)/sram_func_fast.json \
		--paths $(BUDGET_DIR)/paths.csv --classes $(BUDGET_DIR)/classes.csv --srams $(BUDGET_DIR)/srams.csv

ifndef L2_FOLDER
# Extract the routed layout with the sign-off, then write its budget
timing-budget-lp: lp-eco
	@$(LP_MAKE) $(LP_RUN)/parasitics_signoff/parasitics/$(SIGNOFF_CORNER_slow).spef
	@$(MAKE) --no-print-directory timing-budget

timing-budget-fast: fast-eco
	@$(FAST_MAKE) $(FAST_RUN)/parasitics_signoff/parasitics/$(SIGNOFF_CORNER_slow).spef
	@$(MAKE) --no-print-directory timing-budget BUDGET_LAYOUT=$(FAST_RUN)/eco/xpic.odb \
		BUDGET_SPEF_DIR=$(FAST_RUN)/parasitics_signoff/parasitics BUDGET_DIR=$(FAST_RUN)/timing_budget \
		BUDGET_TITLE="release 2.3's routed layout"
endif
