# Release 2.4: release 2.3 with a core access that waits while the core's
# reset ends, changed by a functional ECO on release 2.3's routed database
# Its sources are release 2.3's patched copy with the patches in eco/access24/
# applied last. The released sources, patches and layouts stay as they are.
# Every target of this Makefile runs on the release's folder as
# access24-TARGET. The ECO stage is release 3.2's (flow/access.mk), started
# from release 2.3's layout.

ACCESS24_RUN := $(BUILD)/xpic_l2_fast_eco
ACCESS24_SRC := $(ACCESS24_RUN)/src
ACCESS24_CONFIG := signoff/xpic_l2_fast_eco.toml
ACCESS24_DESIGN := eco/access24/design.json
ACCESS24_PATCHES := $(FAST_PATCHES) $(sort $(wildcard eco/access24/*.patch))
ACCESS24_RTL := $(patsubst $(FAST_SRC)/%,$(ACCESS24_SRC)/%,$(FAST_RTL))
ACCESS24_LAYOUT := $(ACCESS24_RUN)/change
ACCESS24_NETLIST := $(ACCESS24_RUN)/sim/layout_netlist/xpic.v

# Settings for a make call that works on the release's folder
# The flow settings, constraints and synthesis clock are release 2.3's, and
# the ECO stage starts from release 2.3's routed layout and scan chains.
ACCESS24_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 RUN_DIR=$(ACCESS24_RUN) CHIP_LANES=2 RTL="$(ACCESS24_RTL)" \
	CONSTRAINTS=constraints/fast SYNTH_CLOCK_PERIOD=$(FAST_SYNTH_CLOCK_PERIOD) CONFIG=$(ACCESS24_CONFIG) \
	VARIANT_SETTINGS=flow/settings_fast.tcl FLOW_SCRIPTS="flow/common.tcl flow/settings.tcl $(FAST_SETTINGS)" SPARES=1 \
	BENCH_DESIGN=$(ACCESS24_DESIGN) BENCH_TESTBENCH=$(ACCESS24_SRC)/tb/xpic_tb.sv BENCH_CASES=$(ACCESS24_SRC)/tests/cases \
	FUNCTION_OUT=$(BUILD)/signoff/access24_function FAULT_DIR=$(ACCESS24_RUN)/faults \
	RC_DIR=$(ACCESS24_RUN)/parasitics_signoff SIGNOFF_OUT=$(BUILD)/signoff/xpic_l2_fast_eco \
	EQ_REGISTERS=free BENCH_PLUSARGS="$(ACCESS24_BENCH_PLUSARGS)" \
	ACCESS_FOLDER=1 ACCESS_START=$(FAST_RUN)/eco/xpic.odb ACCESS_START_CHAINS=$(FAST_RUN)/scan_stitch/scan_chains.rpt \
	ACCESS_LAYOUT=$(ACCESS24_LAYOUT) ACCESS_NETLIST=$(ACCESS24_NETLIST) FINAL_DIR=$(ACCESS24_LAYOUT) \
	SCAN_CHAINS=$(ACCESS24_LAYOUT)/scan_chains.rpt HANDOFF_LAYOUT=access-views SIGNOFF_LAYOUT=access-views \
	FOUR_STATE_LAYOUT=$(ACCESS24_LAYOUT)/xpic.odb SCAN_NETLIST=$(ACCESS24_NETLIST) \
	MARGIN_STAGES=change STAGE_MARGINS=flow/functional_eco_margins.csv

# Bench runs at the design file's core period
ACCESS24_BENCH_PLUSARGS = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(ACCESS24_DESIGN)")); \
	period = design["clocks"][0]["period_ns"]; print(*(f"{run} +period_ns={period}".replace(" ", ",") for run in design["bench"]["plusargs"]))')

ifndef L2_FOLDER
.PHONY: access24-src access24-layout access24-final

# Copy the released sources and apply the released patches, then the release's own
# A patch that does not apply exactly stops the build.
access24-src: $(ACCESS24_SRC)/applied

$(ACCESS24_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ACCESS24_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ACCESS24_SRC)/applied: $(ACCESS24_SRC)/inputs.sha256
	@rm -rf $(addprefix $(ACCESS24_SRC)/,$(ECO_COPIED)) $@
	@cp -r $(ECO_COPIED) $(ACCESS24_SRC)/
	@for patch in $(ACCESS24_PATCHES); do \
		echo "access24-src: $$patch"; \
		patch -d $(ACCESS24_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "access24-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "access24-src: patched copy in $(ACCESS24_SRC)"

# The layout targets first build release 2.3's layout, which the ECO starts from.
access24-layout: access24-src
	@$(MAKE) --no-print-directory fast-eco
	$(ACCESS24_MAKE) change-layout

access24-final: access24-layout
	$(ACCESS24_MAKE) access-views

access24-%: access24-src
	$(ACCESS24_MAKE) $*
endif

# Checks of the release's layout
.PHONY: access24-gates access24-lef access24-readme-picture access24-function access24-signoff

ifndef L2_FOLDER
access24-gates: access24-layout
	$(ACCESS24_MAKE) $(ACCESS24_NETLIST)
	$(ACCESS24_MAKE) $(addprefix bench-,$(FAST_GATE_RUNS)) RTL=$(abspath $(ACCESS24_NETLIST)) SIM_DIR=$(ACCESS24_RUN)/sim/gates BENCH_DEFINES=

# Hold the abstract to release 2.3's, which the ECO keeps but for antenna figures
access24-lef: access24-final
	@$(MAKE) --no-print-directory fast-views
	@echo "access24-lef: release 2.3's abstract from routed DEF $$(sha256sum < $(FAST_RUN)/eco/xpic.def | cut -c1-8)"
	$(PYTHON) checks/lef_compare.py --reference $(FAST_RUN)/views/xpic.lef --lef $(ACCESS24_RUN)/views/xpic.lef

# Draw the README's picture of the release's layout
ACCESS24_README_PICTURE = $(if $(filter command line,$(origin README_PICTURE)),$(README_PICTURE),doc/images/xpic_l2_fast_eco_routed.png)
access24-readme-picture: access24-final
	$(ACCESS24_MAKE) readme-picture README_PICTURE=$(ACCESS24_README_PICTURE)

# Judge the release's lock, design file and bench, as CI does
access24-function: access24-src
	$(SIGNOFF) run $(ACCESS24_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/access24_function
endif

# Rebuild to GDS, run the sign-off command and the project's own checks
access24-signoff:
	bash checks/signoff.sh access24
