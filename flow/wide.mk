# Release 3.0: the 135 MHz two-lane block with three wide SRAMs
# Its sources are release 2.3's, with the memory patch in wide/ applied last.
# No wildcard of an earlier release reaches that folder, and no released
# layout is rebuilt from this copy. Every target of this Makefile runs on the
# release's folder as wide-TARGET, with release 2.3's constraints and its own
# technology set-up, which reads the 512x32 and 512x64 SRAMs.

WIDE_RUN := $(BUILD)/xpic_l2_wide
WIDE_SRC := $(WIDE_RUN)/src
WIDE_CONFIG := signoff/xpic_l2_wide.toml
WIDE_DESIGN := wide/design.json
WIDE_PATCHES := $(FAST_PATCHES) $(wildcard wide/rtl.patch wide/tb.patch)
WIDE_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
WIDE_TECH_DIR := $(BUILD)/tech_wide

# The pilot store's 512x16 wrapper goes, and the segment stores' 512x64 one comes
WIDE_RTL := $(addprefix $(WIDE_SRC)/,$(sort $(filter-out rtl/xpic_sram_512x16.v,$(wildcard rtl/*.v)) rtl/xpic_sram_512x64.v))
WIDE_SIM_MODELS := $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(addprefix $(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_,core_behavioral_bm_bist.v 512x32_c2_bm_bist.v 512x64_c2_bm_bist.v)

# Settings for a make call that works on the release's folder
WIDE_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 RUN_DIR=$(WIDE_RUN) CHIP_LANES=2 RTL="$(WIDE_RTL)" \
	TECH_DIR=$(WIDE_TECH_DIR) TECH_MACROS="$(WIDE_MACROS)" SIM_MODELS="$(WIDE_SIM_MODELS)" \
	CONSTRAINTS=constraints/fast SYNTH_CLOCK_PERIOD=$(FAST_SYNTH_CLOCK_PERIOD) CONFIG=$(WIDE_CONFIG) VARIANT_SETTINGS=flow/settings_wide.tcl \
	FLOW_SCRIPTS="flow/common.tcl flow/settings.tcl flow/settings_wide.tcl" SPARES=1 \
	BENCH_DESIGN=$(WIDE_DESIGN) BENCH_TESTBENCH=$(WIDE_SRC)/tb/xpic_tb.sv BENCH_CASES=$(WIDE_SRC)/tests/cases \
	FUNCTION_OUT=$(BUILD)/signoff/wide_function EARLY_OUT=$(BUILD)/signoff/wide_early FAULT_DIR=$(WIDE_RUN)/faults \
	RC_DIR=$(WIDE_RUN)/parasitics_signoff SIGNOFF_OUT=$(BUILD)/signoff/xpic_l2_wide \
	FLOORPLAN_FAULT_ITEMS="$(WIDE_FLOORPLAN_FAULT_ITEMS)" FLOORPLAN_FAULT_FLAGS=--north-row EQ_REGISTERS=free \
	BENCH_PLUSARGS="$(WIDE_BENCH_PLUSARGS)"

WIDE_FLOORPLAN_FAULT_ITEMS := macro_north_0 chain_3 spare_reach

# Bench runs at the design file's core period
WIDE_BENCH_PLUSARGS = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(WIDE_DESIGN)")); \
	period = design["clocks"][0]["period_ns"]; print(*(f"{run} +period_ns={period}".replace(" ", ",") for run in design["bench"]["plusargs"]))')

.PHONY: wide-src

# Copy the released sources and apply the released patches, then the memory patch
wide-src: $(WIDE_SRC)/applied

$(WIDE_SRC)/inputs.sha256: FORCE
	$(call stamp,$(WIDE_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(WIDE_SRC)/applied: $(WIDE_SRC)/inputs.sha256
	@rm -rf $(addprefix $(WIDE_SRC)/,$(ECO_COPIED)) $@
	@cp -r $(ECO_COPIED) $(WIDE_SRC)/
	@for patch in $(WIDE_PATCHES); do \
		echo "wide-src: $$patch"; \
		patch -d $(WIDE_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "wide-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "wide-src: patched copy in $(WIDE_SRC)"

# Run any target on the release's folder
ifndef L2_FOLDER
wide-%: wide-src
	$(WIDE_MAKE) $*
endif

# Rebuild to GDS, run the sign-off command and the project's own checks
.PHONY: wide-signoff
wide-signoff:
	bash checks/signoff.sh wide

# Timing budget of release 3.0 by path class, with each SRAM's table
# The placed run is timed after the clock tree on the flow's wire estimate,
# and the routed one on the sign-off's extraction.
.PHONY: timing-budget-wide-placed timing-budget-wide
ifndef L2_FOLDER
timing-budget-wide-placed: wide-cts
	@$(MAKE) --no-print-directory timing-budget TECH_DIR=$(WIDE_TECH_DIR) BUDGET_LAYOUT=$(WIDE_RUN)/cts/xpic.odb \
		BUDGET_SPEF_DIR= BUDGET_DIR=$(WIDE_RUN)/timing_budget_placed BUDGET_HOLD=1 \
		BUDGET_TITLE="release 3.0's placed layout after the clock tree" BUDGET_SLACK_LIMIT=1.0

timing-budget-wide: wide-eco
	@$(WIDE_MAKE) $(WIDE_RUN)/parasitics_signoff/parasitics/$(SIGNOFF_CORNER_slow).spef
	@$(MAKE) --no-print-directory timing-budget TECH_DIR=$(WIDE_TECH_DIR) BUDGET_LAYOUT=$(WIDE_RUN)/eco/xpic.odb \
		BUDGET_SPEF_DIR=$(WIDE_RUN)/parasitics_signoff/parasitics BUDGET_DIR=$(WIDE_RUN)/timing_budget BUDGET_HOLD=1 \
		BUDGET_TITLE="release 3.0's routed layout" BUDGET_SLACK_LIMIT=1.0
endif

# Checks of the release's layout
WIDE_NETLIST := $(WIDE_RUN)/sim/layout_netlist/xpic.v
WIDE_GATE_RUNS ?= gating edges core_reset apb_reset apb_map
.PHONY: wide-gates wide-readme-picture wide-power-stream

ifndef L2_FOLDER
# Run the bench's runs that reach the clock gates on the final netlist
$(WIDE_NETLIST): TECH := $(WIDE_TECH_DIR)/xpic_sg13g2.tcl
$(WIDE_NETLIST): $(WIDE_RUN)/eco/xpic.odb
	$(call write_layout_netlist,$<,$@)

wide-gates: wide-eco
	@$(MAKE) --no-print-directory $(WIDE_NETLIST)
	$(WIDE_MAKE) $(addprefix bench-,$(WIDE_GATE_RUNS)) RTL=$(abspath $(WIDE_NETLIST)) SIM_DIR=$(WIDE_RUN)/sim/gates BENCH_DEFINES=

# Draw the README's picture of the release's layout
WIDE_README_PICTURE = $(if $(filter command line,$(origin README_PICTURE)),$(README_PICTURE),doc/images/xpic_l2_wide_routed.png)
wide-readme-picture: wide-final
	$(WIDE_MAKE) readme-picture README_PICTURE=$(WIDE_README_PICTURE)

# Power of release 3.0 over the workload's stream window alone
wide-power-stream: wide-eco
	$(SIGNOFF) run signoff/xpic_l2_wide_stream.toml --only power --out $(BUILD)/signoff/xpic_l2_wide_stream
endif
