# Release 3.2: release 3.1 with a core access that waits while the core's
# reset ends, changed by a functional ECO on release 3.1's routed database
# Its sources are release 3.0's patched copy with the patches in eco/access/
# applied last. The released sources, patches and layouts stay as they are.
# Every target of this Makefile runs on the release's folder as
# access-TARGET.

ACCESS_RUN := $(BUILD)/xpic_l2_wide_b_eco
ACCESS_SRC := $(ACCESS_RUN)/src
ACCESS_CONFIG := signoff/xpic_l2_wide_b_eco.toml
ACCESS_DESIGN := eco/access/design.json
ACCESS_PATCHES := $(WIDE_PATCHES) $(sort $(wildcard eco/access/*.patch))
ACCESS_RTL := $(patsubst $(WIDE_SRC)/%,$(ACCESS_SRC)/%,$(WIDE_RTL))
ACCESS_LAYOUT := $(ACCESS_RUN)/change
ACCESS_NETLIST := $(ACCESS_RUN)/sim/layout_netlist/xpic.v

# The released layout that the ECO changes, and its scan chains
ACCESS_START := $(WIDEB_RUN)/eco/xpic.odb
ACCESS_START_CHAINS := $(WIDEB_RUN)/scan_stitch/scan_chains.rpt

# Settings for a make call that works on the release's folder
ACCESS_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 RUN_DIR=$(ACCESS_RUN) CHIP_LANES=2 RTL="$(ACCESS_RTL)" \
	TECH_DIR=$(WIDE_TECH_DIR) TECH_MACROS="$(WIDE_MACROS)" SIM_MODELS="$(WIDE_SIM_MODELS)" \
	CONSTRAINTS=constraints/fast SYNTH_CLOCK_PERIOD=$(FAST_SYNTH_CLOCK_PERIOD) CONFIG=$(ACCESS_CONFIG) VARIANT_SETTINGS=flow/settings_wideb.tcl \
	FLOW_SCRIPTS="flow/common.tcl flow/settings.tcl $(WIDEB_SETTINGS)" SPARES=1 \
	BENCH_DESIGN=$(ACCESS_DESIGN) BENCH_TESTBENCH=$(ACCESS_SRC)/tb/xpic_tb.sv BENCH_CASES=$(ACCESS_SRC)/tests/cases \
	FUNCTION_OUT=$(BUILD)/signoff/access_function FAULT_DIR=$(ACCESS_RUN)/faults \
	RC_DIR=$(ACCESS_RUN)/parasitics_signoff SIGNOFF_OUT=$(BUILD)/signoff/xpic_l2_wide_b_eco \
	EQ_REGISTERS=free BENCH_PLUSARGS="$(ACCESS_BENCH_PLUSARGS)" ACCESS_FOLDER=1 FINAL_DIR=$(ACCESS_LAYOUT) \
	SCAN_CHAINS=$(ACCESS_LAYOUT)/scan_chains.rpt HANDOFF_LAYOUT=access-views SIGNOFF_LAYOUT=access-views \
	FOUR_STATE_LAYOUT=$(ACCESS_LAYOUT)/xpic.odb SCAN_NETLIST=$(ACCESS_NETLIST) \
	MARGIN_STAGES=change STAGE_MARGINS=flow/functional_eco_margins.csv

# Bench runs at the design file's core period
ACCESS_BENCH_PLUSARGS = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(ACCESS_DESIGN)")); \
	period = design["clocks"][0]["period_ns"]; print(*(f"{run} +period_ns={period}".replace(" ", ",") for run in design["bench"]["plusargs"]))')

.PHONY: access-src

ifndef L2_FOLDER
# Copy the released sources and apply the released patches, then the release's own
# A patch that does not apply exactly stops the build.
access-src: $(ACCESS_SRC)/applied

$(ACCESS_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ACCESS_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ACCESS_SRC)/applied: $(ACCESS_SRC)/inputs.sha256
	@rm -rf $(addprefix $(ACCESS_SRC)/,$(ECO_COPIED)) $@
	@cp -r $(ECO_COPIED) $(ACCESS_SRC)/
	@for patch in $(ACCESS_PATCHES); do \
		echo "access-src: $$patch"; \
		patch -d $(ACCESS_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "access-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "access-src: patched copy in $(ACCESS_SRC)"
endif

# Change list from the patched synthesis against the released layout
# ACCESS_PREFIX, where a release sets it, names the ECO's cells and nets in
# place of eco_.
# These run in a make call on the release's folder, which finds release 3.1's
# layout built.
ifdef ACCESS_FOLDER
ACCESS_CHANGES := $(RUN_DIR)/change_list/changes.tcl
.PHONY: change-list change-layout access-views

change-list: $(ACCESS_CHANGES)

$(RUN_DIR)/change_list/inputs.sha256: $(RUN_DIR)/synth/xpic.v FORCE
	$(call stamp,$(RUN_DIR)/synth/xpic.v $(ACCESS_START) flow/eco_netlist.py flow/write_netlist.tcl,$(ACCESS_PREFIX))

$(ACCESS_CHANGES): $(RUN_DIR)/change_list/inputs.sha256
	$(call write_layout_netlist,$(ACCESS_START),$(RUN_DIR)/change_list/layout.v)
	$(TIMER) -o $(RUN_DIR)/change_list/runtime.txt $(PYTHON) flow/eco_netlist.py --new $(RUN_DIR)/synth/xpic.v \
		--layout $(RUN_DIR)/change_list/layout.v \
		$(addprefix --lib ,$(shell printf 'source $(TECH)\nputs $$slow_libs\n' | tclsh)) \
		$(if $(ACCESS_PREFIX),--prefix $(ACCESS_PREFIX)) --tcl $@ --report $(RUN_DIR)/change_list/changes.rpt
	@sed -n '/^new flops/,/^layout nets/p' $(RUN_DIR)/change_list/changes.rpt
	@echo "change-list: `cat $(RUN_DIR)/change_list/runtime.txt`"

# Apply the change list to the released layout, as one stage
# Only the changed logic is touched: gates that drove nothing in release 3.1
# stay, and repair buffers only new and changed nets.
change-layout: $(ACCESS_LAYOUT)/xpic.odb

$(ACCESS_LAYOUT)/inputs.sha256: $(ACCESS_CHANGES) FORCE
	$(call stamp,$(ACCESS_CHANGES) $(ACCESS_START) $(ACCESS_START_CHAINS) $(WIRING_TCL) flow/functional_eco.tcl $(FLOW_SCRIPTS) $(SDC) $(TECH_DIR)/*.tcl,$(THREADS) changed_only$(if $(ACCESS_PREFIX), $(ACCESS_PREFIX)))

$(ACCESS_LAYOUT)/xpic.odb: $(ACCESS_LAYOUT)/inputs.sha256
	@echo "functional_eco: from $(ACCESS_START)"
	@FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(SDC)) FLOW_STAGE_DIR=$(abspath $(ACCESS_LAYOUT)) \
	FLOW_INPUT=$(abspath $(ACCESS_START)) FLOW_CHANGES=$(abspath $(ACCESS_CHANGES)) FLOW_CHAINS=$(abspath $(ACCESS_START_CHAINS)) \
	FLOW_WIRING=$(abspath $(WIRING_TCL)) FLOW_ECO_CHANGED_ONLY=1 $(if $(ACCESS_PREFIX),FLOW_ECO_PREFIX=$(ACCESS_PREFIX)) \
	$(TIMER) -o $(ACCESS_LAYOUT)/runtime.txt \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/functional_eco.tcl > $(ACCESS_LAYOUT)/functional_eco.log 2>&1 \
	|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(ACCESS_LAYOUT)/functional_eco.log | tail -5; echo "functional_eco: failed, see $(ACCESS_LAYOUT)/functional_eco.log"; exit 1; }
	@grep -h "^functional_eco:\|^timing\|^check_\|^scan chain" $(ACCESS_LAYOUT)/functional_eco.log || true
	@echo "functional_eco: `cat $(ACCESS_LAYOUT)/runtime.txt`"

access-views: gds views picture

$(ACCESS_NETLIST): $(ACCESS_LAYOUT)/xpic.odb
	$(call write_layout_netlist,$<,$@)
endif

# Run any target on the release's folder
# The layout targets first build release 3.1's layout, which the ECO starts from.
ifndef L2_FOLDER
.PHONY: access-layout access-final

access-layout: access-src
	@$(MAKE) --no-print-directory wideb-eco
	$(ACCESS_MAKE) change-layout

access-final: access-layout
	$(ACCESS_MAKE) access-views

access-%: access-src
	$(ACCESS_MAKE) $*
endif

# Checks of the release's layout
# The gate-level runs are those that reach the clock gates and the resets.
ACCESS_GATE_RUNS ?= $(WIDE_GATE_RUNS)
.PHONY: access-gates access-lef access-readme-picture access-function access-signoff

ifndef L2_FOLDER
access-gates: access-layout
	$(ACCESS_MAKE) $(ACCESS_NETLIST)
	$(ACCESS_MAKE) $(addprefix bench-,$(ACCESS_GATE_RUNS)) RTL=$(abspath $(ACCESS_NETLIST)) SIM_DIR=$(ACCESS_RUN)/sim/gates BENCH_DEFINES=

# Hold the abstract to release 3.1's, which the ECO keeps but for antenna figures
access-lef: access-final
	@$(MAKE) --no-print-directory wideb-views
	@echo "access-lef: release 3.1's abstract from routed DEF $$(sha256sum < $(WIDEB_RUN)/eco/xpic.def | cut -c1-8)"
	$(PYTHON) checks/lef_compare.py --reference $(WIDEB_LEF) --lef $(ACCESS_RUN)/views/xpic.lef

# Draw the README's picture of the release's layout
ACCESS_README_PICTURE = $(if $(filter command line,$(origin README_PICTURE)),$(README_PICTURE),doc/images/xpic_l2_wide_b_eco_routed.png)
access-readme-picture: access-final
	$(ACCESS_MAKE) readme-picture README_PICTURE=$(ACCESS_README_PICTURE)

# Judge the release's lock, design file and bench, as CI does
access-function: access-src
	$(SIGNOFF) run $(ACCESS_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/access_function
endif

# Rebuild to GDS, run the sign-off command and the project's own checks
access-signoff:
	bash checks/signoff.sh access
