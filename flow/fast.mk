# Release 2.3: the two-lane derivative at the faster speed grade
# Its sources are release 2.2's, with the speed patch in speed/ applied last.
# No wildcard of an earlier release reaches that folder, and no released
# layout is rebuilt from this copy. Every target of this Makefile runs on the
# release's folder as fast-TARGET, with the constraints in constraints/fast/.

FAST_RUN := $(BUILD)/xpic_l2_fast
FAST_SRC := $(FAST_RUN)/src
FAST_CONFIG := signoff/xpic_l2_fast.toml
FAST_DESIGN := speed/design.json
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
	BENCH_DESIGN=$(FAST_DESIGN) BENCH_TESTBENCH=$(FAST_SRC)/tb/xpic_tb.sv BENCH_CASES=$(FAST_SRC)/tests/cases \
	FUNCTION_OUT=$(BUILD)/signoff/fast_function EARLY_OUT=$(BUILD)/signoff/fast_early FAULT_DIR=$(FAST_RUN)/faults \
	RC_DIR=$(FAST_RUN)/parasitics_signoff SIGNOFF_OUT=$(BUILD)/signoff/xpic_l2_fast \
	FLOORPLAN_FAULT_ITEMS="macro_u_pilot0/u_macro chain_3 spare_reach" EQ_REGISTERS=free \
	BENCH_PLUSARGS="$(FAST_BENCH_PLUSARGS)"

# Bench runs at the design file's core period
# The testbench runs at 8.695 ns unless it is given +period_ns, which the
# sign-off adds from the design file, so the project's own runs add it too.
FAST_BENCH_PLUSARGS = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(FAST_DESIGN)")); \
	period = design["clocks"][0]["period_ns"]; print(*(f"{run} +period_ns={period}".replace(" ", ",") for run in design["bench"]["plusargs"]))')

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
# Paths below this slack are listed; release 2.3's own layout lists its
# nearest classes as well.
BUDGET_SLACK_LIMIT ?= 0
BUDGET_CASES := func_slow shift_slow func_fast
.PHONY: timing-budget timing-budget-lp timing-budget-fast

# $(1) is the case, as MODE_CORNER
define budget_case
	@CHECK_TECH=$(abspath $(TECH)) CHECK_CORNER=$(lastword $(subst _, ,$(1))) CHECK_DB=$(abspath $(BUDGET_LAYOUT)) \
	CHECK_SPEF=$(if $(BUDGET_SPEF_DIR),$(abspath $(BUDGET_SPEF_DIR))/$(SIGNOFF_CORNER_$(lastword $(subst _, ,$(1)))).spef) \
	CHECK_SDC=$(abspath constraints/fast)/$(firstword $(subst _, ,$(1))).sdc CHECK_SLACK_LIMIT=$(BUDGET_SLACK_LIMIT) \
	CHECK_OUTPUT=$(abspath $(BUDGET_DIR))/setup_$(1).json CHECK_SRAM_OUTPUT=$(abspath $(BUDGET_DIR))/sram_$(1).json \
	CHECK_SRAM_HOLD_OUTPUT=$(if $(BUDGET_HOLD),$(abspath $(BUDGET_DIR))/sram_hold_$(1).json) \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit checks/timing_budget.tcl > $(BUDGET_DIR)/$(1).log 2>&1 \
		|| { grep -h "^Error\|ERROR" $(BUDGET_DIR)/$(1).log | tail -5; echo "timing-budget: $(1) failed"; exit 1; }
	@grep -h "^timing budget" $(BUDGET_DIR)/$(1).log

endef

# BUDGET_SPEF_DIR empty times a layout before routing on the flow's wire
# estimate, and BUDGET_HOLD=1 adds the hold paths into the SRAM inputs and a
# table of each SRAM's lead, read and input hold.
BUDGET_HOLD ?=
timing-budget: $(BUDGET_LAYOUT)
	@mkdir -p $(BUDGET_DIR)
	@for spef in $(if $(BUDGET_SPEF_DIR),$(SIGNOFF_CORNER_slow) $(SIGNOFF_CORNER_fast)); do \
		[ -f $(BUDGET_SPEF_DIR)/$$spef.spef ] || { echo "timing-budget: no sign-off wires $(BUDGET_SPEF_DIR)/$$spef.spef"; exit 1; }; \
	done
	$(foreach case,$(BUDGET_CASES),$(call budget_case,$(case)))
	$(PYTHON) checks/timing_budget.py --title "$(BUDGET_TITLE)" --limit $(BUDGET_SLACK_LIMIT) \
		--mode func $(BUDGET_DIR)/setup_func_slow.json --mode shift $(BUDGET_DIR)/setup_shift_slow.json \
		--sram slow $(BUDGET_DIR)/sram_func_slow.json --sram fast $(BUDGET_DIR)/sram_func_fast.json \
		--paths $(BUDGET_DIR)/paths.csv --classes $(BUDGET_DIR)/classes.csv --srams $(BUDGET_DIR)/srams.csv \
		$(if $(BUDGET_HOLD),--sram-hold slow $(BUDGET_DIR)/sram_hold_func_slow.json \
		--sram-hold fast $(BUDGET_DIR)/sram_hold_func_fast.json --macros $(BUDGET_DIR)/macros.csv)

ifndef L2_FOLDER
# Extract the routed layout with the sign-off, then write its budget
timing-budget-lp: lp-eco
	@$(LP_MAKE) $(LP_RUN)/parasitics_signoff/parasitics/$(SIGNOFF_CORNER_slow).spef
	@$(MAKE) --no-print-directory timing-budget

timing-budget-fast: fast-eco
	@$(FAST_MAKE) $(FAST_RUN)/parasitics_signoff/parasitics/$(SIGNOFF_CORNER_slow).spef
	@$(MAKE) --no-print-directory timing-budget BUDGET_LAYOUT=$(FAST_RUN)/eco/xpic.odb \
		BUDGET_SPEF_DIR=$(FAST_RUN)/parasitics_signoff/parasitics BUDGET_DIR=$(FAST_RUN)/timing_budget \
		BUDGET_TITLE="release 2.3's routed layout" BUDGET_SLACK_LIMIT=1.0
endif

# Checks of the release's layout
FAST_FINAL_DEF := $(FAST_RUN)/eco/xpic.def
FAST_FAULT_PIN := s_axis_tvalid
FAST_NETLIST := $(FAST_RUN)/sim/layout_netlist/xpic.v
FAST_GATE_RUNS ?= gating edges core_reset apb_reset apb_map
.PHONY: fast-pins fast-pins-fault fast-gates fast-readme-picture fast-power-stream fast-signoff

ifndef L2_FOLDER
# Hold the pins, outline and top supply straps to release 2.0's routed layout
# The reference is built and checked as for release 2.2.
fast-pins: fast-eco
	$(lp_reference)
	$(PYTHON) checks/pin_positions.py --reference $(LP_REFERENCE_DEF) --def $(FAST_FINAL_DEF)

# Show that the pin check fails on a copy of the layout with one pin moved 5 um along its edge
fast-pins-fault: fast-eco
	$(lp_reference)
	@mkdir -p $(FAST_RUN)/faults
	@awk -v pin=$(FAST_FAULT_PIN) '$$1 == "UNITS" { units = $$4 } $$1 == "PINS" { inside = 1 } $$1 == "END" && $$2 == "PINS" { inside = 0 } \
		inside && $$1 == "-" { name = $$2 } inside && name == pin && $$2 ~ /^(FIXED|PLACED)$$/ { $$5 += 5 * units; moved++ } { print } \
		END { exit moved != 1 }' $(FAST_FINAL_DEF) > $(FAST_RUN)/faults/moved_pin.def \
		|| { echo "fast-pins-fault: pin $(FAST_FAULT_PIN) could not be moved"; exit 1; }
	@$(PYTHON) checks/pin_positions.py --reference $(LP_REFERENCE_DEF) --def $(FAST_RUN)/faults/moved_pin.def \
		> $(FAST_RUN)/faults/pins.log 2>&1; status=$$?; grep -h "^FAIL" $(FAST_RUN)/faults/pins.log; \
	if [ $$status -eq 0 ]; then echo "fast-pins-fault: the check passed a moved pin"; exit 1; fi; \
	grep -q "^FAIL pin $(FAST_FAULT_PIN):" $(FAST_RUN)/faults/pins.log || { echo "fast-pins-fault: $(FAST_FAULT_PIN) not caught"; exit 1; }; \
	echo "fast-pins-fault: moved pin $(FAST_FAULT_PIN) caught"

# Run the bench's runs that reach the clock gates on the final netlist
$(FAST_NETLIST): $(FAST_RUN)/eco/xpic.odb
	$(call write_layout_netlist,$<,$@)

fast-gates: fast-eco
	@$(MAKE) --no-print-directory $(FAST_NETLIST)
	$(FAST_MAKE) $(addprefix bench-,$(FAST_GATE_RUNS)) RTL=$(abspath $(FAST_NETLIST)) SIM_DIR=$(FAST_RUN)/sim/gates BENCH_DEFINES=

# Draw the README's picture of the release's layout
# README_PICTURE always has release 1.0's picture as its default, so only a
# value given on the command line replaces this release's own.
FAST_README_PICTURE = $(if $(filter command line,$(origin README_PICTURE)),$(README_PICTURE),doc/images/xpic_l2_fast_routed.png)
fast-readme-picture: fast-final
	$(FAST_MAKE) readme-picture README_PICTURE=$(FAST_README_PICTURE)

# Power of release 2.3 over the workload's stream window alone
fast-power-stream: fast-eco
	$(SIGNOFF) run signoff/xpic_l2_fast_stream.toml --only power --out $(BUILD)/signoff/xpic_l2_fast_stream
endif

# Rebuild to GDS, run the sign-off command and the project's own checks
fast-signoff:
	bash checks/signoff.sh fast

# Judge release 2.2's lock, design file and bench alone
# Release 2.2 is locked, so CI keeps only these checks of it. Its mutant draw,
# coverage, lock-step check and early flow run in make lp-signoff.
.PHONY: lp-lock-bench
lp-lock-bench: lp-src
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/lp_lock_bench

# Judge release 2.3's lock, design file and bench alone
# Release 2.3 is locked, so CI keeps only these checks of it. Its mutant draw,
# coverage, lock-step check and early flow run in make fast-signoff.
.PHONY: fast-lock-bench
fast-lock-bench: fast-src
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/fast_lock_bench
