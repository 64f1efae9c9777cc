# Release 1.2: release 1.1 with a core access that waits while the core's
# reset ends, changed by a functional ECO on release 1.1's routed database
# Its sources are release 1.1's patched copy with the patches in eco/access12/
# applied last. The released sources, patches and layouts stay as they are.
# Every target of this Makefile runs on the release's folder as
# access12-TARGET. The ECO stage is release 3.2's (flow/access.mk), started
# from release 1.1's layout.

ACCESS12_RUN := $(BUILD)/xpic_eco_access
ACCESS12_SRC := $(ACCESS12_RUN)/src
ACCESS12_CONFIG := signoff/xpic_eco_access.toml
ACCESS12_DESIGN := eco/access12/design.json
ACCESS12_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/access12/*.patch))
ACCESS12_RTL := $(patsubst $(ECO_SRC)/%,$(ACCESS12_SRC)/%,$(ECO_RTL))
ACCESS12_LAYOUT := $(ACCESS12_RUN)/change
ACCESS12_NETLIST := $(ACCESS12_RUN)/sim/layout_netlist/xpic.v
ACCESS12_GATE_RUNS ?= gating edges core_reset apb_reset apb_map

# Settings for a make call that works on the release's folder
# The flow settings, constraints and clock are release 1.0's, and the ECO
# stage starts from release 1.1's routed layout and scan chains.
ACCESS12_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 ECO_FOLDER=1 RUN_DIR=$(ACCESS12_RUN) CHIP_LANES=1 RTL="$(ACCESS12_RTL)" \
	CONFIG=$(ACCESS12_CONFIG) \
	BENCH_DESIGN=$(ACCESS12_DESIGN) BENCH_TESTBENCH=$(ACCESS12_SRC)/tb/xpic_tb.sv BENCH_CASES=$(ACCESS12_SRC)/tests/cases \
	FUNCTION_OUT=$(BUILD)/signoff/access12_function FAULT_DIR=$(ACCESS12_RUN)/faults \
	RC_DIR=$(ACCESS12_RUN)/parasitics_signoff SIGNOFF_OUT=$(BUILD)/signoff/xpic_eco_access \
	ACCESS_FOLDER=1 ACCESS_PREFIX=eco2_ ACCESS_START=$(ECO_LAYOUT)/xpic.odb ACCESS_START_CHAINS=$(ECO_LAYOUT)/scan_chains.rpt \
	ACCESS_LAYOUT=$(ACCESS12_LAYOUT) ACCESS_NETLIST=$(ACCESS12_NETLIST) FINAL_DIR=$(ACCESS12_LAYOUT) \
	SCAN_CHAINS=$(ACCESS12_LAYOUT)/scan_chains.rpt HANDOFF_LAYOUT=access-views SIGNOFF_LAYOUT=access-views \
	FOUR_STATE_LAYOUT=$(ACCESS12_LAYOUT)/xpic.odb SCAN_NETLIST=$(ACCESS12_NETLIST) \
	MARGIN_STAGES=change STAGE_MARGINS=flow/functional_eco_margins.csv

ifndef L2_FOLDER
.PHONY: access12-src access12-layout access12-final

# Copy the released sources and apply the released patches, then the release's own
# A patch that does not apply exactly stops the build.
access12-src: $(ACCESS12_SRC)/applied

$(ACCESS12_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ACCESS12_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ACCESS12_SRC)/applied: $(ACCESS12_SRC)/inputs.sha256
	@rm -rf $(addprefix $(ACCESS12_SRC)/,$(ECO_COPIED)) $@
	@cp -r $(ECO_COPIED) $(ACCESS12_SRC)/
	@for patch in $(ACCESS12_PATCHES); do \
		echo "access12-src: $$patch"; \
		patch -d $(ACCESS12_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "access12-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "access12-src: patched copy in $(ACCESS12_SRC)"

# The layout targets first build release 1.1's layout, which the ECO starts from.
access12-layout: access12-src
	@$(MAKE) --no-print-directory eco-layout
	$(ACCESS12_MAKE) change-layout

access12-final: access12-layout
	$(ACCESS12_MAKE) access-views

access12-%: access12-src
	$(ACCESS12_MAKE) $*
endif

# Checks of the release's layout
.PHONY: access12-gates access12-lef access12-readme-picture access12-function access12-signoff

ifndef L2_FOLDER
# Run the bench's runs that reach the clock gates and the resets on the final netlist
access12-gates: access12-layout
	$(ACCESS12_MAKE) $(ACCESS12_NETLIST)
	$(ACCESS12_MAKE) $(addprefix bench-,$(ACCESS12_GATE_RUNS)) RTL=$(abspath $(ACCESS12_NETLIST)) SIM_DIR=$(ACCESS12_RUN)/sim/gates BENCH_DEFINES=

# Hold the abstract to release 1.1's, which the ECO keeps but for antenna figures
access12-lef: access12-final
	@$(MAKE) --no-print-directory eco-final
	@echo "access12-lef: release 1.1's abstract from routed DEF $$(sha256sum < $(ECO_LAYOUT)/xpic.def | cut -c1-8)"
	$(PYTHON) checks/lef_compare.py --reference $(ECO_RUN)/views/xpic.lef --lef $(ACCESS12_RUN)/views/xpic.lef

# Draw the README's picture of the release's layout
ACCESS12_README_PICTURE = $(if $(filter command line,$(origin README_PICTURE)),$(README_PICTURE),doc/images/xpic_eco_access_routed.png)
access12-readme-picture: access12-final
	$(ACCESS12_MAKE) readme-picture README_PICTURE=$(ACCESS12_README_PICTURE)

# Judge the release's lock, design file and bench, as CI does
access12-function: access12-src
	$(SIGNOFF) run $(ACCESS12_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/access12_function
endif

# Rebuild to GDS, run the sign-off command and the project's own checks
access12-signoff:
	bash checks/signoff.sh access12
